# Metal fix checks on bad copies of the 1.0 GHz top

METAL_FIX_START := build/eco/fcu/6_final.odb
METAL_FIX_LOGS := build/eco/fcu/logs

.PHONY: metal-fix-negative metal-fix-negative-level

# The checks read the top's spare and library settings, whatever level the caller names.
metal-fix-negative:
	$(MAKE) LEVEL=fcu metal-fix-negative-level

# The start is the ECO top, so its bank views and constraints are the ECO revision's.
metal-fix-negative-level: $(METAL_FIX_START)
	mkdir -p $(METAL_FIX_LOGS)
	BLOCK_VIEWS=build/eco/fcu_bank/views SDC_FUNC=eco/constraints/fcu.func.sdc \
	  bash eco/metal/tests/run.sh $< build/eco/fcu/metal_fix_negative build/fcu/reports/spares_placed.txt 2>&1 \
	  | tee $(METAL_FIX_LOGS)/metal_fix_negative.log
