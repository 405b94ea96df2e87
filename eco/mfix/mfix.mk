# Revision mfix: STATUS bit 2 made in metal alone on the 1.0 GHz top

MFIX_DIR := build/mfix/fcu
MFIX_LOGS := $(MFIX_DIR)/logs
MFIX_REPORTS := $(MFIX_DIR)/reports
MFIX_STAMPS := $(MFIX_DIR)/stamps
MFIX_MAPPING := eco/mfix/spares.toml
MFIX_START := build/eco/fcu/6_final.odb
MFIX_BANK := build/eco/fcu_bank
MFIX_SDC_FUNC := eco/constraints/fcu.func.sdc
MFIX_SDC_SHIFT := eco/constraints/fcu.shift.sdc

# The route reads the top from its DEF, with every LEF of the top's own flow.
MFIX_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(MFIX_BANK)/views/fcu_bank.lef

MFIX_ENV := LEVEL=fcu DESIGN=fcu BUILD_DIR=$(MFIX_DIR) SDC_FUNC=$(MFIX_SDC_FUNC) SDC_SHIFT=$(MFIX_SDC_SHIFT) \
  BLOCK_VIEWS=$(MFIX_BANK)/views BLOCK_GDS=$(MFIX_BANK)/6_final.gds

.PHONY: mfix mfix-level mfix-check mfix-negative mfix-scan mfix-flat mfix-signoff mfix-image

# The ECO revision of both levels first, then the fix on a copy of its top
mfix: eco-top
	$(MAKE) LEVEL=fcu mfix-level

mfix-level: $(MFIX_DIR)/6_final.odb $(MFIX_DIR)/6_final.gds

$(MFIX_DIR)/.dirs:
	mkdir -p $(MFIX_LOGS) $(MFIX_REPORTS) $(MFIX_STAMPS)
	touch $@

$(MFIX_STAMPS)/%: FORCE | $(MFIX_DIR)/.dirs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(MFIX_STAMPS)/connect: eco/mfix/connect.py $(MFIX_MAPPING)
$(MFIX_STAMPS)/route: eco/mfix/route.py $(MFIX_LEFS)
$(MFIX_STAMPS)/splice: eco/mfix/splice.py
$(MFIX_STAMPS)/6_final: $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/corners.tcl $(MFIX_SDC_FUNC) \
  $(foreach corner,SS TT FF,$(MFIX_BANK)/views/fcu_bank_$(corner).lib)
$(MFIX_STAMPS)/6_final_gds: $(FLOW_DIR)/scripts/stream.py $(MFIX_BANK)/6_final.gds

# Start
# A copy of the 1.0 GHz top's final database, with the listings that the own checks read
$(MFIX_DIR)/0_start.odb: $(MFIX_START) | $(MFIX_DIR)/.dirs
	cp build/eco/fcu/6_final.spef $(MFIX_DIR)/0_start.spef
	cp build/eco/fcu/reports/scan_chains.txt build/eco/fcu/reports/pins.txt $(MFIX_REPORTS)/
	cp $< $@

# Spares reconnected
$(MFIX_DIR)/1_connect.odb: $(MFIX_DIR)/0_start.odb $(MFIX_STAMPS)/connect
	$(OPENROAD_PYTHON) eco/mfix/connect.py $< $(MFIX_MAPPING) $@ --nets $(MFIX_REPORTS)/nets.txt \
	  --def $(MFIX_DIR)/1_connect.def 2>&1 | tee $(MFIX_LOGS)/1_connect.log > /dev/null

# Changed nets routed on M2 to M5 around the held wiring
$(MFIX_DIR)/2_wiring.json: $(MFIX_DIR)/1_connect.odb $(MFIX_STAMPS)/route
	$(OPENROAD_PYTHON) eco/mfix/route.py $(MFIX_DIR)/1_connect.def $(MFIX_REPORTS)/nets.txt $@ \
	  --lef $(MFIX_LEFS) --reports $(MFIX_REPORTS) --scratch $(MFIX_DIR)/2_scratch.odb --threads $(THREADS) \
	  2>&1 | tee $(MFIX_LOGS)/2_route.log > /dev/null

$(MFIX_DIR)/5_route.odb: $(MFIX_DIR)/1_connect.odb $(MFIX_DIR)/2_wiring.json $(MFIX_STAMPS)/splice
	$(OPENROAD_PYTHON) eco/mfix/splice.py $< $(MFIX_DIR)/2_wiring.json $@ 2>&1 | tee $(MFIX_LOGS)/3_splice.log > /dev/null

# Final database, netlist, parasitics and stream, with the base's scripts
$(MFIX_DIR)/6_final.odb: $(MFIX_DIR)/5_route.odb $(MFIX_STAMPS)/6_final
	$(MFIX_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl 2>&1 | tee $(MFIX_LOGS)/6_final.log > /dev/null

$(MFIX_DIR)/6_final.def $(MFIX_DIR)/6_final.v $(MFIX_DIR)/6_final.spef: $(MFIX_DIR)/6_final.odb

$(MFIX_DIR)/6_final.gds: $(MFIX_DIR)/6_final.odb $(MFIX_STAMPS)/6_final_gds
	$(MFIX_ENV) $(PYTHON_EXE) $(FLOW_DIR)/scripts/stream.py $(MFIX_DIR)/6_final.def $@ 2>&1 \
	  | tee $(MFIX_LOGS)/6_final_gds.log > /dev/null

# Checks
# The fix against its start: the router's checker on the fix's nets, the layers and the grid
# that it must leave alone, the spares that it used, the cells that it must not change, and
# the base's own final checks (ports, clocks, boundary) on the new database.
mfix-check: $(MFIX_DIR)/6_final.odb
	MFIX_DB=$< MFIX_NETS=$(MFIX_REPORTS)/nets.txt MFIX_REPORT=$(MFIX_REPORTS)/route_check.rpt \
	  FLOW_DIR=$(FLOW_DIR) $(OPENROAD) eco/mfix/route_check.tcl 2>&1 | tee $(MFIX_LOGS)/route_check.log
	$(OPENROAD_PYTHON) eco/mfix/compare_layers.py $(MFIX_DIR)/0_start.odb $< --frozen M6 M7 V5 V6 \
	  --report $(MFIX_REPORTS)/layers.txt 2>&1 | grep -v '^\[.* ORD-' | tee $(MFIX_LOGS)/layers.log
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_spares.py $< --placed $(REPORTS)/spares_placed.txt \
	  --start $(MFIX_DIR)/0_start.odb --mapping $(MFIX_MAPPING) --report $(MFIX_REPORTS)/spares.txt 2>&1 \
	  | tee $(MFIX_LOGS)/check_spares.log
	$(OPENROAD_PYTHON) eco/count_changes.py $(MFIX_DIR)/0_start.odb $< 2>&1 | grep -v '^\[.* ORD-' \
	  | tee $(MFIX_LOGS)/change_count.log
	$(OPENROAD_PYTHON) eco/check_grid.py $(MFIX_DIR)/0_start.odb $< 2>&1 | grep -v '^\[.* ORD-' | tee $(MFIX_LOGS)/grid.log
	$(MFIX_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_final.py $< 2>&1 | tee $(MFIX_LOGS)/check_final.log
	for corner in SS FF; do \
	  MFIX_CORNER=$$corner MFIX_DB=$< MFIX_SPEF=$(MFIX_DIR)/6_final.spef $(MFIX_ENV) \
	    $(OPENROAD) eco/mfix/new_paths.tcl > $(MFIX_LOGS)/new_paths_$$corner.log 2>&1 \
	    || { cat $(MFIX_LOGS)/new_paths_$$corner.log; exit 1; }; \
	  grep -E '^(pass|FAIL) ' $(MFIX_LOGS)/new_paths_$$corner.log; \
	done | tee $(MFIX_REPORTS)/new_paths.txt

# The layer and spare checks, each seen failing on bad copies of the start, and the route
# check on the database before the route, whose old wires short the moved pins
mfix-negative: $(MFIX_DIR)/0_start.odb $(MFIX_DIR)/1_connect.odb
	bash eco/mfix/tests/run.sh $< $(MFIX_DIR)/negative $(REPORTS)/spares_placed.txt 2>&1 \
	  | tee $(MFIX_LOGS)/negative.log
	if MFIX_DB=$(MFIX_DIR)/1_connect.odb MFIX_NETS=$(MFIX_REPORTS)/nets.txt \
	    MFIX_REPORT=$(MFIX_DIR)/negative/route_check.rpt FLOW_DIR=$(FLOW_DIR) \
	    $(OPENROAD) eco/mfix/route_check.tcl > $(MFIX_LOGS)/negative_route_check.log 2>&1; then \
	  echo "FAIL route check passes the unrouted database"; exit 1; \
	else \
	  grep '^mfix_route_check' $(MFIX_LOGS)/negative_route_check.log; \
	  grep -q '^mfix_route_check: FAIL markers touch' $(MFIX_LOGS)/negative_route_check.log; \
	  echo "pass route check fails the unrouted database"; \
	fi
	if MFIX_CORNER=SS MFIX_DB=$(MFIX_DIR)/0_start.odb MFIX_SPEF=$(MFIX_DIR)/0_start.spef $(MFIX_ENV) \
	    $(OPENROAD) eco/mfix/new_paths.tcl > $(MFIX_LOGS)/negative_new_paths.log 2>&1; then \
	  echo "FAIL the new paths are found on the start"; exit 1; \
	else \
	  grep '^FAIL' $(MFIX_LOGS)/negative_new_paths.log | head -3; \
	  echo "pass the new paths' check fails on the start"; \
	fi

# Scan shift through every chain of the fixed top, with the ECO banks
mfix-scan:
	SCAN_DIR=build/mfix/scan SCAN_LEVEL_DIR=$(MFIX_DIR) SCAN_BANK_DIR=$(MFIX_BANK) THREADS=$(THREADS) \
	  bash tests/scan/run.sh fcu

# Flat timing of the fixed top with the ECO banks at 1.0 GHz
MFIX_FLAT := FLAT_TOP_NETLIST=$(MFIX_DIR)/6_final.v FLAT_TOP_SPEF=$(MFIX_DIR)/6_final.spef \
  FLAT_BANK_NETLIST=$(MFIX_BANK)/6_final.v FLAT_BANK_SPEF=$(MFIX_BANK)/6_final.spef

mfix-flat:
	$(MFIX_FLAT) FLAT_SESSIONS="SS:func FF:func" FLAT_SDC=$(MFIX_SDC_FUNC) bash tests/flat/run.sh $(MFIX_REPORTS)/flat/func
	$(MFIX_FLAT) FLAT_SESSIONS="SS:shift FF:shift" FLAT_SDC=$(MFIX_SDC_SHIFT) bash tests/flat/run.sh $(MFIX_REPORTS)/flat/shift

# Sign-off of the revision and its own checks
# Every step runs, and the target fails at the end if any did.
MFIX_SIGNOFF_STATUS := $(SIGNOFF_OUT)/mfix_status.txt
mfix_step = ( $(2) ) && echo "pass  $(1)" >> $(MFIX_SIGNOFF_STATUS) || echo "FAIL  $(1)" >> $(MFIX_SIGNOFF_STATUS)

mfix-signoff: mfix mfix-synth
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(MFIX_SIGNOFF_STATUS)
	$(call mfix_step,signoff fcu_mfix,signoff run signoff/fcu_mfix.toml --out $(SIGNOFF_OUT)/fcu_mfix -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call mfix_step,own checks fcu_mfix,$(MAKE) LEVEL=fcu mfix-check)
	$(call mfix_step,own check negative cases,$(MAKE) LEVEL=fcu mfix-negative)
	$(call mfix_step,scan shift simulation,$(MAKE) LEVEL=fcu mfix-scan)
	$(call mfix_step,flat timing,$(MAKE) LEVEL=fcu mfix-flat)
	$(call mfix_step,bench at gate level,$(MAKE) mfix-bench-gate NETLIST=$(MFIX_DIR)/6_final.v)
	$(call mfix_step,bench fails on release 1.1,$(MAKE) mfix-bench-negative)
	cat $(MFIX_SIGNOFF_STATUS)
	! grep -q FAIL $(MFIX_SIGNOFF_STATUS)

# Picture of the fix's wires, used spares, banks and macros
mfix-image: $(MFIX_DIR)/6_final.odb
	$(MFIX_ENV) $(PYTHON_EXE) eco/mfix/fix_image.py $(MFIX_DIR)/6_final.def $(MFIX_DIR)/2_wiring.json \
	  $(MFIX_MAPPING) $(MFIX_REPORTS)/fix.png > $(MFIX_LOGS)/fix_image.log 2>&1 \
	  || { cat $(MFIX_LOGS)/fix_image.log; exit 1; }
	grep -v '^Warning: No mapping for layer' $(MFIX_LOGS)/fix_image.log || true
	test -s $(MFIX_REPORTS)/fix.png
