# Final database, netlist, parasitics and signed-off figures

source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(BUILD_DIR)/5_route.odb

set reports $::env(BUILD_DIR)/reports
set stage 6_final

# Products
# extract_parasitics drops the router's patches from the database, so everything that
# carries the layout is written before it.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(BUILD_DIR)/6_final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

# Constraints
# The SDC takes its port budgets from the clock arrivals that it measures while it is read, so
# it comes after the parasitics, as in sign-off. Read before them, the bank's reference
# register was 3.2 ps later at FF, and the report read scan_in[2] 3.2 ps kinder. The SPEF is
# read again, because the SDC's port loads reach a loaded net only then.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

source $::env(FLOW_DIR)/scripts/stage_report.tcl
