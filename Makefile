# Rieti-FCU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

LEVEL ?= fcu_bank
THREADS ?= 4
BUILD_DIR := build/$(LEVEL)

include flow/$(LEVEL)/config.mk

FLOW_DIR := flow
LEVEL_DIR := flow/$(LEVEL)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# VIEW_STAGE names the database that the level's abstract and timing views come from.
VIEW_STAGE ?= 3_place
VIEWS := $(BUILD_DIR)/views
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(VIEWS)/$(DESIGN)_scan_chains.txt
BLOCK_VIEW_FILES := $(foreach block,$(BLOCKS),$(BLOCK_VIEWS)/$(block).lef \
  $(foreach corner,SS TT FF,$(BLOCK_VIEWS)/$(block)_$(corner).lib) $(BLOCK_VIEWS)/$(block)_scan_chains.txt)

export DESIGN LEVEL THREADS BUILD_DIR FLOW_DIR LEVEL_DIR PLATFORM_DIR VIEW_STAGE
export RTL_FILES MACROS SDC_FUNC SDC_SHIFT VT_LIST SYNTH_PERIOD
export BLOCKS BLOCK_RTL_FILES BLOCK_MACROS BLOCK_VIEWS BOUNDARY_REGISTERS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO MACRO_CHANNEL CORE_SIZE DIE_SIZE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SPARE_PITCH SPARE_CLOCKS SPARE_REACH
export MACRO_CLOCK_LEAD MACRO_GATE_DELAY

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)
YOSYS := yosys

LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
STAMPS := $(BUILD_DIR)/stamps
PLATFORM_TCL := $(FLOW_DIR)/scripts/platform.tcl

.PHONY: synth floorplan place views ci-place check-synth check-place clean-level FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(REPORTS)/3_place.png
views: $(VIEW_FILES)

$(BUILD_DIR)/.dirs:
	mkdir -p $(LOGS) $(REPORTS)
	touch $@

# Content stamps
# A stage depends on a stamp of its source files, which is rewritten only when their sha256
# sums change, so a checkout that leaves a file as it was reruns nothing.
$(STAMPS)/%: FORCE | $(BUILD_DIR)/.dirs
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/1_synth: $(RTL_FILES) $(BLOCK_RTL_FILES) $(SDC_FUNC) $(FLOW_DIR)/scripts/synth.tcl $(LEVEL_DIR)/config.mk
$(STAMPS)/2_1_netlist: $(FLOW_DIR)/scripts/netlist.tcl $(PLATFORM_TCL) $(BLOCK_VIEW_FILES)
$(STAMPS)/2_2_scan: $(FLOW_DIR)/scripts/scan_swap.py
$(STAMPS)/2_3_macros: $(LEVEL_DIR)/floorplan.py $(LEVEL_DIR)/config.mk
$(STAMPS)/2_4_pins: $(LEVEL_DIR)/pins.py
$(STAMPS)/2_floorplan: $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/scripts/macro_gates.tcl $(LEVEL_DIR)/pdn.tcl $(PLATFORM_TCL)
$(STAMPS)/3_1_global: $(FLOW_DIR)/scripts/global_place.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(SDC_FUNC) $(PLATFORM_TCL)
$(STAMPS)/3_1_spares: $(FLOW_DIR)/scripts/spares.py $(FLOW_DIR)/scripts/scan_stitch.py
$(STAMPS)/3_2_scan: $(FLOW_DIR)/scripts/scan_stitch.py $(BLOCK_VIEW_FILES)
$(STAMPS)/3_place: $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(SDC_FUNC) $(PLATFORM_TCL)
$(STAMPS)/3_place_image: $(FLOW_DIR)/scripts/layout_image.py $(BLOCK_VIEW_FILES)
$(STAMPS)/views: $(FLOW_DIR)/fcu/bank_views.tcl $(SDC_FUNC)

# Synthesis
$(BUILD_DIR)/1_synth.v: $(STAMPS)/1_synth
	$(YOSYS) -c $(FLOW_DIR)/scripts/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	cp $(SDC_FUNC) $(BUILD_DIR)/1_synth.sdc

# Floorplan: netlist, scan flops, outline and macros, pins, taps and grid
$(BUILD_DIR)/2_1_netlist.odb: $(BUILD_DIR)/1_synth.v $(STAMPS)/2_1_netlist
	$(OPENROAD) $(FLOW_DIR)/scripts/netlist.tcl 2>&1 | tee $(LOGS)/2_1_netlist.log > /dev/null

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_1_netlist.odb $(STAMPS)/2_2_scan
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/scan_swap.py $< $@ 2>&1 | tee $(LOGS)/2_2_scan.log > /dev/null

$(BUILD_DIR)/2_3_macros.odb: $(BUILD_DIR)/2_2_scan.odb $(STAMPS)/2_3_macros
	$(OPENROAD_PYTHON) $(LEVEL_DIR)/floorplan.py $< $@ 2>&1 | tee $(LOGS)/2_3_macros.log > /dev/null

$(BUILD_DIR)/2_4_pins.odb: $(BUILD_DIR)/2_3_macros.odb $(STAMPS)/2_4_pins
	$(OPENROAD_PYTHON) $(LEVEL_DIR)/pins.py $< $@ 2>&1 | tee $(LOGS)/2_4_pins.log > /dev/null

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_4_pins.odb $(STAMPS)/2_floorplan
	$(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log > /dev/null

# Placement
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS)/3_1_global
	$(OPENROAD) $(FLOW_DIR)/scripts/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log > /dev/null

# Spare cell groups, placed and fixed before the scan chains take their flops
$(BUILD_DIR)/3_1_spares.odb: $(BUILD_DIR)/3_1_global.odb $(STAMPS)/3_1_spares
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/spares.py $< $@ 2>&1 | tee $(LOGS)/3_1_spares.log > /dev/null

$(BUILD_DIR)/3_2_scan.odb: $(BUILD_DIR)/3_1_spares.odb $(STAMPS)/3_2_scan
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/scan_stitch.py $< $@ 2>&1 | tee $(LOGS)/3_2_scan.log > /dev/null

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_2_scan.odb $(STAMPS)/3_place
	$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl 2>&1 | tee $(LOGS)/3_place.log > /dev/null

$(REPORTS)/3_place.png: $(BUILD_DIR)/3_place.odb $(STAMPS)/3_place_image
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/layout_image.py $(BUILD_DIR)/3_place.def $@ 2>&1 | tee $(LOGS)/3_place_image.log > /dev/null

-include flow/backend.mk

# Views
# One openroad session for each corner, since with several corners loaded every view gets
# the slow corner's clock to output.
$(VIEW_FILES) &: $(BUILD_DIR)/$(VIEW_STAGE).odb $(STAMPS)/views
	VIEW_CORNER=SS $(OPENROAD) $(FLOW_DIR)/fcu/bank_views.tcl 2>&1 | tee $(LOGS)/views_SS.log > /dev/null
	VIEW_CORNER=TT $(OPENROAD) $(FLOW_DIR)/fcu/bank_views.tcl 2>&1 | tee $(LOGS)/views_TT.log > /dev/null
	VIEW_CORNER=FF $(OPENROAD) $(FLOW_DIR)/fcu/bank_views.tcl 2>&1 | tee $(LOGS)/views_FF.log > /dev/null
	cp $(REPORTS)/scan_chains.txt $(VIEWS)/$(DESIGN)_scan_chains.txt

# Block views
# Each block's own flow decides whether its views are current. The variables of this level
# that the block's level lacks are unset, so it does not inherit them.
ifdef BLOCKS
$(BLOCK_VIEW_FILES) &: FORCE
	unset BLOCKS BLOCK_RTL_FILES BLOCK_MACROS BLOCK_VIEWS BOUNDARY_REGISTERS; \
	  $(MAKE) LEVEL=$(BLOCKS) BUILD_DIR=$(patsubst %/views,%,$(BLOCK_VIEWS)) views
endif

# Checks
# ci-place takes a level through global placement and scan stitching; check-synth and
# check-place hold the netlist and the placed level to the floorplan and scan targets.
ci-place: $(BUILD_DIR)/3_2_scan.odb
	$(OPENROAD) $(FLOW_DIR)/scripts/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_floorplan.py $(BUILD_DIR)/2_floorplan.odb 2>&1 | tee $(LOGS)/check_floorplan.log
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_floorplan.py $(BUILD_DIR)/3_2_scan.odb 2>&1 | tee $(LOGS)/check_scan.log

check-synth: $(BUILD_DIR)/1_synth.v
	$(if $(BLOCKS),$(PYTHON_EXE) $(FLOW_DIR)/scripts/check_synth.py $< $(BUILD_DIR)/$(BLOCKS).stub.v $(BLOCK_INSTANCES) 2>&1 | tee $(LOGS)/check_synth.log)

check-place: $(BUILD_DIR)/3_place.odb $(REPORTS)/3_place.png
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_floorplan.py $(BUILD_DIR)/2_floorplan.odb 2>&1 | tee $(LOGS)/check_floorplan.log
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_floorplan.py $< 2>&1 | tee $(LOGS)/check_place.log

clean-level:
	rm -rf $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff
# Flags of every sign-off run of make signoff, for example SIGNOFF_FLAGS=--release for the
# release run.
SIGNOFF_FLAGS ?=

.PHONY: test test-model test-xcheck test-bench test-faults test-place test-early

# The README's test command, run by CI on every landing
test: test-model test-xcheck test-bench test-faults test-place test-early

test-model:
	python3 -m pytest -q tests/test_model.py

test-xcheck:
	bash tests/xcheck/run.sh

test-bench:
	signoff run signoff/fcu.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/fcu.bench -j $(THREADS)
	signoff run signoff/fcu_bank.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/fcu_bank.bench -j $(THREADS)

# A bench of fcu on copies of the RTL with one-line faults that once passed every CI test (R24):
# each named run must pass on the RTL and fail on the fault
test-faults:
	THREADS=$(THREADS) bash tests/faults/run.sh

test-place:
	$(MAKE) LEVEL=fcu_bank ci-place
	$(MAKE) LEVEL=fcu_bank check-negative-placed

# Constraints of both levels in every mode and corner, before routing
test-early: test-place
	$(MAKE) LEVEL=fcu check-synth
	signoff run signoff/fcu_bank.toml --early build/fcu_bank/3_2_scan.odb --out $(SIGNOFF_OUT)/fcu_bank.early -j $(THREADS)
	signoff run signoff/fcu.toml --early build/fcu/1_synth.v --out $(SIGNOFF_OUT)/fcu.early -j $(THREADS)

# Own checks on a placed or routed database, outside CI
.PHONY: scan-sim check-final check-negative check-negative-placed
scan-sim:
	bash tests/scan/run.sh fcu_bank
	bash tests/scan/run.sh fcu

check-final: $(BUILD_DIR)/6_final.odb
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_final.py $< 2>&1 | tee $(LOGS)/check_final.log
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scripts/check_spares.py $< --report $(REPORTS)/spares.txt 2>&1 | tee $(LOGS)/check_spares.log

# Each own check once on a bad copy of a real input; the placed cases need only the
# stitched database that CI builds.
check-negative: $(BUILD_DIR)/6_final.odb
	bash tests/negative/run.sh $(LEVEL) 2>&1 | tee $(LOGS)/check_negative.log

check-negative-placed: $(BUILD_DIR)/3_2_scan.odb
	bash tests/negative/run.sh --placed $(LEVEL) 2>&1 | tee $(LOGS)/check_negative_placed.log

# Flat timing of the top with its four banks, SS and FF in both modes
.PHONY: flat-timing flat-timing-negative
FLAT_REPORTS := build/fcu/reports/flat

flat-timing:
	bash tests/flat/run.sh $(FLAT_REPORTS)

flat-timing-negative:
	bash tests/flat/run.sh --negative $(FLAT_REPORTS)

# ECO revision at 1.0 GHz and hand-off views
-include eco/eco.mk
-include eco/metal/*.mk
-include flow/handoff.mk

# The top bench with the blender at two samples a cycle, the narrowest the specification accepts
.PHONY: bench-blend2
bench-blend2:
	THREADS=$(THREADS) bash tests/blend2/run.sh

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole rebuild of both levels, their sign-off runs and every own check, then the ECO
# revision's rounds, sign-off runs and checks, then the metal fix checks' negative cases on the
# ECO top. Each step runs whatever failed before it, and
# the target fails at the end if any step failed.
SIGNOFF_STATUS := $(SIGNOFF_OUT)/status.txt
step = ( $(2) ) && echo "pass  $(1)" >> $(SIGNOFF_STATUS) || echo "FAIL  $(1)" >> $(SIGNOFF_STATUS)

.PHONY: signoff
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_STATUS)
	$(call step,fcu_bank to GDS,$(MAKE) LEVEL=fcu_bank gds views)
	$(call step,fcu to GDS,$(MAKE) LEVEL=fcu gds)
	$(call step,signoff fcu_bank,signoff run signoff/fcu_bank.toml --out $(SIGNOFF_OUT)/fcu_bank -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call step,signoff fcu,signoff run signoff/fcu.toml --out $(SIGNOFF_OUT)/fcu -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call step,own checks fcu_bank,$(MAKE) LEVEL=fcu_bank check-final)
	$(call step,own checks fcu,$(MAKE) LEVEL=fcu check-final)
	$(call step,negative cases fcu_bank,$(MAKE) LEVEL=fcu_bank check-negative)
	$(call step,negative cases fcu,$(MAKE) LEVEL=fcu check-negative)
	$(call step,four-state reset simulation,$(MAKE) test-xcheck)
	$(call step,scan shift simulation,$(MAKE) scan-sim)
	$(call step,flat timing,$(MAKE) flat-timing)
	$(call step,flat timing negative cases,$(MAKE) flat-timing-negative)
	$(call step,ECO revision at 1.0 GHz,$(MAKE) eco-signoff)
	$(call step,metal fix checks negative cases,$(MAKE) metal-fix-negative)
	cat $(SIGNOFF_STATUS)
	! grep -q FAIL $(SIGNOFF_STATUS)
