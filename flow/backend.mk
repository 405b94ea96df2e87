# Stages after placement: clock tree, routing, final products

# Repair margins (ps)
# Sign-off extracts again and times each corner in a session of its own, and hold inside
# a bank reads a few ps worse in flat timing than alone, so both repairs keep a margin.
# Each level sets its own hold margin here or in its backend.mk. Until release 2.0 the top took
# the bank's 15 ps from the environment of make signoff, while a make of the top alone
# repaired at 10 ps, so the two ways of building gave different tops (725 and 815 hold
# buffers at 1.0's commit).
SETUP_MARGIN ?= 10
HOLD_MARGIN := 10

# The repair on extracted wires after detailed routing covers the difference between the
# flow's extraction and sign-off's, and the routing of its own hold buffers, which took
# 5 ps of hold margin down to 0.2 ps on the scratch top.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 10

# The shift-mode passes see the scan links, flop to neighbouring flop on one clock leaf,
# which extraction and flat timing barely move. A direct link has about 17 ps of hold at
# FF, so the functional margins gave 900 of the bank's 2,157 hold buffers to links that
# had 8 to 15 ps.
SHIFT_HOLD_MARGIN ?= 8

# The router's checker on the whole routed level, with the nets it names routed again
# (flow/scripts/route_check.tcl). The top sets it: its first routed level of R16 passed
# the router's last pass with a corner spacing on M2 that sign-off's routing check found.
# The bank's routed levels have passed that check as routed (R07 to R16). Every level
# starts from 0 here, so that a block built from a top's make does not take the top's value.
ROUTE_CHECK := 0

# Clock tree options beyond the buffer list
CTS_ARGS ?=

# Global routing adjustments, layer and fraction held back
ROUTE_ADJUSTMENTS ?= M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15

BLOCK_GDS := $(foreach block,$(BLOCKS),$(patsubst %/views,%,$(BLOCK_VIEWS))/6_final.gds)

-include $(LEVEL_DIR)/backend.mk

export SETUP_MARGIN HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN SHIFT_HOLD_MARGIN CTS_ARGS ROUTE_ADJUSTMENTS BLOCK_GDS ROUTE_CHECK

BLOCK_LIBS := $(foreach block,$(BLOCKS),$(foreach corner,SS FF,$(BLOCK_VIEWS)/$(block)_$(corner).lib))

.PHONY: cts global-route route finish gds

cts: $(BUILD_DIR)/4_cts.odb $(REPORTS)/4_cts_macro_gates.txt
global-route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
gds: $(BUILD_DIR)/6_final.gds

# Stage stamps
# The report scripts are left out: a new report doesn't change the database, so it waits
# for the next run of its stage.
CORNERS_TCL := $(FLOW_DIR)/scripts/corners.tcl
$(STAMPS)/4_cts: $(FLOW_DIR)/backend.mk $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(CORNERS_TCL) $(SDC_FUNC) $(LEVEL_DIR)/backend.mk $(BLOCK_LIBS) $(wildcard $(LEVEL_DIR)/cts.tcl)
$(STAMPS)/5_1_global_route: $(FLOW_DIR)/backend.mk $(FLOW_DIR)/scripts/global_route.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(CORNERS_TCL) $(LEVEL_DIR)/backend.mk
$(STAMPS)/5_2_detail_route: $(FLOW_DIR)/scripts/route.tcl $(FLOW_DIR)/scripts/pin_line_ends.tcl
$(STAMPS)/5_3_eco: $(FLOW_DIR)/backend.mk $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/pin_line_ends.tcl $(FLOW_DIR)/scripts/route_check.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(CORNERS_TCL) $(LEVEL_DIR)/backend.mk
$(STAMPS)/5_route: $(FLOW_DIR)/scripts/fill.tcl
$(STAMPS)/6_final: $(FLOW_DIR)/scripts/finish.tcl $(CORNERS_TCL)
$(STAMPS)/6_final_gds: $(FLOW_DIR)/scripts/stream.py

# Clock tree
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(STAMPS)/4_cts
	$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log > /dev/null

# SRAM clock gates at the tree stage: pin arrival, gate delay and pin slew at each corner in a
# session of its own, and the enable and SRAM read paths at SS at both clock targets
$(REPORTS)/4_cts_macro_gates.txt: $(BUILD_DIR)/4_cts.odb $(FLOW_DIR)/scripts/macro_clock_report.tcl
	rm -f $@.new
	for corner in SS TT FF; do \
	  REPORT_CORNER=$$corner REPORT_FILE=$@.new ECO_SDC_FUNC=eco/constraints/$(notdir $(SDC_FUNC)) \
	    $(OPENROAD) $(FLOW_DIR)/scripts/macro_clock_report.tcl 2>&1 | tee $(LOGS)/4_cts_macro_gates_$$corner.log > /dev/null || exit 1; \
	done
	mv $@.new $@

# Routing
# The tree stage's SRAM clock report comes first, so it is read before any routing.
$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/4_cts.odb $(STAMPS)/5_1_global_route | $(REPORTS)/4_cts_macro_gates.txt
	$(OPENROAD) $(FLOW_DIR)/scripts/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log > /dev/null

$(BUILD_DIR)/5_2_detail_route.odb: $(BUILD_DIR)/5_1_global_route.odb $(STAMPS)/5_2_detail_route
	$(OPENROAD) $(FLOW_DIR)/scripts/route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log > /dev/null

# Repair on extracted wires
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_detail_route.odb $(STAMPS)/5_3_eco
	ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(LOGS)/5_3_extract.log > /dev/null
	ECO_STEP=repair $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log > /dev/null

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_3_eco.odb $(STAMPS)/5_route
	$(OPENROAD) $(FLOW_DIR)/scripts/fill.tcl 2>&1 | tee $(LOGS)/5_route.log > /dev/null

# Final database, DEF, netlist and parasitics
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_route.odb $(STAMPS)/6_final
	$(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl 2>&1 | tee $(LOGS)/6_final.log > /dev/null

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb

# Stream
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(STAMPS)/6_final_gds $(BLOCK_GDS)
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/stream.py $(BUILD_DIR)/6_final.def $@ 2>&1 | tee $(LOGS)/6_final_gds.log > /dev/null

# Block streams
# As with the views, each block's own flow decides whether its stream is current.
ifdef BLOCKS
$(BLOCK_GDS) &: FORCE
	unset BLOCKS BLOCK_RTL_FILES BLOCK_MACROS BLOCK_VIEWS BOUNDARY_REGISTERS; \
	  $(MAKE) LEVEL=$(BLOCKS) BUILD_DIR=$(patsubst %/views,%,$(BLOCK_VIEWS)) gds
endif
