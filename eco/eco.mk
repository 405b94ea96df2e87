# ECO revision at 1.0 GHz: timing rounds on the routed base databases

ECO_DIR := build/eco/$(LEVEL)
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SDC_FUNC := eco/constraints/$(LEVEL).func.sdc
ECO_SDC_SHIFT := eco/constraints/$(LEVEL).shift.sdc

# The base's build folders. A run on a copy of the base elsewhere can name their parent.
ECO_BASE_ROOT ?= build
ECO_BASE_DIR := $(ECO_BASE_ROOT)/$(LEVEL)

# The top's rounds read the banks' ECO views and streams.
ECO_BLOCK_VIEWS := build/eco/fcu_bank/views
ECO_BLOCK_GDS := build/eco/fcu_bank/6_final.gds

# Rounds of each level, applied in order on the one before
# The routed bank meets 1.0 GHz as built (R12), so its one round is expected to make no edit.
ECO_ROUNDS_fcu_bank ?= 1
ECO_ROUNDS_fcu ?= 1
ECO_ROUNDS := $(if $(filter-out 0,$(ECO_ROUNDS_$(LEVEL))),$(shell seq 1 $(ECO_ROUNDS_$(LEVEL))))
ECO_LAST := $(if $(ECO_ROUNDS),round$(lastword $(ECO_ROUNDS)),0_base)

# Repair margins (ps)
# Hold does not move with the period, and the base's hold passed its sign-off and flat
# timing, so a round only keeps its own buffers and resized cells clear of hold with a
# small margin rather than buying the base's margins again. Setup keeps twice the base's
# routed margin, since at 1.0 GHz a round repairs real misses and the round's own wires
# are only estimated until it is extracted.
ECO_ROUND_SETUP_MARGIN ?= 10
ECO_ROUND_HOLD_MARGIN ?= 5

# Slack window of the timing reports (ps)
ECO_WINDOW ?= 50

# Environment of the flow scripts
# They find their database, constraints and block views through these variables, which
# here name the ECO build in place of the base's.
ECO_ENV := BUILD_DIR=$(ECO_DIR) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
  ECO_DIR=$(ECO_DIR) ECO_SDC_FUNC=$(ECO_SDC_FUNC) ECO_ROUND_SETUP_MARGIN=$(ECO_ROUND_SETUP_MARGIN) \
  ECO_ROUND_HOLD_MARGIN=$(ECO_ROUND_HOLD_MARGIN) \
  $(if $(BLOCKS),BLOCK_VIEWS=$(ECO_BLOCK_VIEWS) BLOCK_GDS=$(ECO_BLOCK_GDS))

.PHONY: eco-bank eco-top eco-level eco-views eco-check eco-signoff eco-negative eco-lookahead eco-lookahead-flat

# Both levels, bank first, and the top on the bank's ECO views
eco-bank:
	$(PYTHON_EXE) eco/constraints/derive.py --check
	$(MAKE) LEVEL=fcu_bank eco-level eco-views

eco-top: eco-bank
	$(MAKE) LEVEL=fcu eco-level

eco-level: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

$(ECO_DIR)/.dirs:
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_STAMPS)
	touch $@

# Content stamps, as for the base stages
$(ECO_STAMPS)/%: FORCE | $(ECO_DIR)/.dirs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

ECO_BLOCK_LIBS := $(if $(BLOCKS),$(foreach corner,SS TT FF,$(ECO_BLOCK_VIEWS)/$(BLOCKS)_$(corner).lib))
$(ECO_STAMPS)/round: eco/eco.mk eco/round.tcl $(FLOW_DIR)/scripts/pin_line_ends.tcl $(FLOW_DIR)/scripts/route_check.tcl eco/timing.tcl eco/count_changes.py eco/check_grid.py \
  $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(ECO_BLOCK_LIBS)
$(ECO_STAMPS)/6_final: $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/corners.tcl $(ECO_SDC_FUNC)
$(ECO_STAMPS)/6_final_gds: $(FLOW_DIR)/scripts/stream.py $(if $(BLOCKS),$(ECO_BLOCK_GDS))
$(ECO_STAMPS)/views: $(FLOW_DIR)/fcu/bank_views.tcl $(ECO_SDC_FUNC)

# Start
# The base's final database, DEF and parasitics are copied, so that a rebuild of the base
# cannot change the start while a round runs on it. Scan chains and pins are frozen, so
# their listings come along for the own checks.
$(ECO_DIR)/0_base.odb: $(ECO_BASE_DIR)/6_final.odb | $(ECO_DIR)/.dirs
	cp $(ECO_BASE_DIR)/6_final.spef $(ECO_DIR)/0_base.spef
	cp $(ECO_BASE_DIR)/6_final.def $(ECO_DIR)/0_base.def
	cp $(ECO_BASE_DIR)/1_synth.v $(ECO_DIR)/1_synth.v
	cp $(ECO_BASE_DIR)/reports/scan_chains.txt $(ECO_BASE_DIR)/reports/pins.txt $(ECO_REPORTS)/
	cp $< $@

# Timing at SS and FF in both modes, one session each
# $(1) database without extension, with its SPEF beside it; $(2) report folder; $(3) block views
define eco_timing
rm -rf $(2)
for session in SS:func FF:func SS:shift FF:shift; do \
  corner=$${session%%:*}; mode=$${session##*:}; \
  ECO_CORNER=$$corner ECO_MODE=$$mode ECO_SDC=eco/constraints/$(LEVEL).$$mode.sdc ECO_WINDOW=$(ECO_WINDOW) \
    ECO_DB=$(1).odb ECO_SPEF=$(1).spef ECO_REPORTS=$(2) \
    $(if $(BLOCKS),ECO_BLOCK_LIB=$(3)/$(BLOCKS)_$$corner.lib) \
    $(OPENROAD) eco/timing.tcl > $(2).$$corner.$$mode.log 2>&1 || exit 1; \
done
cat $(2)/timing_*.summary > $(2)/summary.txt
endef

# Rounds
# Each round repairs, routes and fills, then is timed and held to the change budget and
# the frozen grid, both counted against the base.
define eco_round
$(ECO_DIR)/round$(1).odb: $(ECO_DIR)/$(2).odb $(ECO_STAMPS)/round
	ECO_ROUND=$(1) ECO_INPUT=$(ECO_DIR)/$(2) ECO_LOG=$(ECO_LOGS)/round$(1).log $(ECO_ENV) $(OPENROAD) eco/round.tcl 2>&1 \
	  | tee $(ECO_LOGS)/round$(1).log > /dev/null
	$$(call eco_timing,$(ECO_DIR)/round$(1),$(ECO_REPORTS)/round$(1)_timing,$(ECO_BLOCK_VIEWS))
	$(OPENROAD_PYTHON) eco/count_changes.py $(ECO_DIR)/0_base.odb $$@ --list $(ECO_REPORTS)/round$(1)_changes.txt 2>&1 \
	  | grep -v '^\[.* ORD-' | tee $(ECO_REPORTS)/round$(1)_change_count.txt
	$(OPENROAD_PYTHON) eco/check_grid.py $(ECO_DIR)/0_base.odb $$@ 2>&1 | grep -v '^\[.* ORD-' \
	  | tee $(ECO_REPORTS)/round$(1)_grid.txt
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),0_base,round$(shell expr $(round) - 1)))))

# Final database, netlist, parasitics and stream
# The base's finish and stream scripts run on the last round in the ECO folder.
$(ECO_DIR)/5_route.odb: $(ECO_DIR)/$(ECO_LAST).odb
	cp $< $@

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_route.odb $(ECO_STAMPS)/6_final
	$(ECO_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log > /dev/null

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(ECO_STAMPS)/6_final_gds
	$(ECO_ENV) $(PYTHON_EXE) $(FLOW_DIR)/scripts/stream.py $(ECO_DIR)/6_final.def $@ 2>&1 \
	  | tee $(ECO_LOGS)/6_final_gds.log > /dev/null

# Bank views for the top's rounds, one corner a session as in the base
ECO_VIEW_FILES := $(ECO_DIR)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(ECO_DIR)/views/$(DESIGN)_$(corner).lib) \
  $(ECO_DIR)/views/$(DESIGN)_scan_chains.txt
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEW_FILES) &: $(ECO_DIR)/6_final.odb $(ECO_STAMPS)/views
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_STAGE=6_final $(ECO_ENV) $(OPENROAD) $(FLOW_DIR)/fcu/bank_views.tcl 2>&1 \
	    | tee $(ECO_LOGS)/views_$$corner.log > /dev/null || exit 1; \
	done
	cp $(ECO_REPORTS)/scan_chains.txt $(ECO_DIR)/views/$(DESIGN)_scan_chains.txt

# Checks
# eco-check holds the finished level to the targets that sign-off does not measure, with
# the base's own script; eco-negative shows the ECO's own checks failing on bad copies.
eco-check: $(ECO_DIR)/6_final.odb
	$(ECO_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_final.py $< 2>&1 | tee $(ECO_LOGS)/check_final.log
	$(ECO_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_spares.py $< --placed $(REPORTS)/spares_placed.txt \
	  --report $(ECO_DIR)/reports/spares.txt 2>&1 | tee $(ECO_LOGS)/check_spares.log
	$(OPENROAD_PYTHON) eco/count_changes.py $(ECO_DIR)/0_base.odb $< 2>&1 | grep -v '^\[.* ORD-' | tee $(ECO_LOGS)/change_count.log
	$(OPENROAD_PYTHON) eco/check_grid.py $(ECO_DIR)/0_base.odb $< 2>&1 | grep -v '^\[.* ORD-' | tee $(ECO_LOGS)/grid.log

eco-negative: $(ECO_DIR)/0_base.odb
	bash eco/tests/run.sh $< $(ECO_DIR)/negative 2>&1 | tee $(ECO_LOGS)/negative.log

# Sign-off of both levels, own checks and flat timing
# As in the base's sign-off target, every step runs and the target fails at the end if any did.
ECO_FLAT_REPORTS := build/eco/fcu/reports/flat
ECO_FLAT := FLAT_TOP_NETLIST=build/eco/fcu/6_final.v FLAT_TOP_SPEF=build/eco/fcu/6_final.spef \
  FLAT_BANK_NETLIST=build/eco/fcu_bank/6_final.v FLAT_BANK_SPEF=build/eco/fcu_bank/6_final.spef
ECO_SIGNOFF_STATUS := $(SIGNOFF_OUT)/eco_status.txt
eco_step = ( $(2) ) && echo "pass  $(1)" >> $(ECO_SIGNOFF_STATUS) || echo "FAIL  $(1)" >> $(ECO_SIGNOFF_STATUS)

eco-signoff: eco-top
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(ECO_SIGNOFF_STATUS)
	$(call eco_step,signoff fcu_bank_eco,signoff run signoff/fcu_bank_eco.toml --out $(SIGNOFF_OUT)/fcu_bank_eco -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call eco_step,signoff fcu_eco,signoff run signoff/fcu_eco.toml --out $(SIGNOFF_OUT)/fcu_eco -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call eco_step,own checks fcu_bank_eco,$(MAKE) LEVEL=fcu_bank eco-check)
	$(call eco_step,own checks fcu_eco,$(MAKE) LEVEL=fcu eco-check)
	$(call eco_step,ECO negative cases,$(MAKE) LEVEL=fcu_bank eco-negative)
	$(call eco_step,flat timing func,$(ECO_FLAT) FLAT_SESSIONS="SS:func FF:func" FLAT_SDC=eco/constraints/fcu.func.sdc bash tests/flat/run.sh $(ECO_FLAT_REPORTS)/func)
	$(call eco_step,flat timing shift,$(ECO_FLAT) FLAT_SESSIONS="SS:shift FF:shift" FLAT_SDC=eco/constraints/fcu.shift.sdc bash tests/flat/run.sh $(ECO_FLAT_REPORTS)/shift)
	cat $(ECO_SIGNOFF_STATUS)
	! grep -q FAIL $(ECO_SIGNOFF_STATUS)

# Look-ahead
# The base's routed level, or the flat design, timed at 1.0 GHz before any round.
eco-lookahead:
	mkdir -p $(ECO_DIR)
	$(call eco_timing,$(ECO_BASE_DIR)/6_final,$(ECO_DIR)/lookahead,$(ECO_BASE_ROOT)/$(BLOCKS)/views)

eco-lookahead-flat:
	rm -rf build/eco/flat_lookahead
	mkdir -p build/eco
	for session in SS:func FF:func SS:shift FF:shift; do \
	  corner=$${session%%:*}; mode=$${session##*:}; \
	  ECO_CORNER=$$corner ECO_MODE=$$mode ECO_SDC=eco/constraints/fcu.$$mode.sdc ECO_WINDOW=$(ECO_WINDOW) \
	    ECO_TOP_NETLIST=$(ECO_BASE_ROOT)/fcu/6_final.v ECO_TOP_SPEF=$(ECO_BASE_ROOT)/fcu/6_final.spef \
	    ECO_BANK_NETLIST=$(ECO_BASE_ROOT)/fcu_bank/6_final.v ECO_BANK_SPEF=$(ECO_BASE_ROOT)/fcu_bank/6_final.spef \
	    ECO_REPORTS=build/eco/flat_lookahead sta -no_init -no_splash -exit -threads $(THREADS) eco/timing.tcl \
	    > build/eco/flat_lookahead.$$corner.$$mode.log 2>&1 || exit 1; \
	done
	cat build/eco/flat_lookahead/timing_*.summary
