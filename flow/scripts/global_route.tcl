# Global route and repair on routed estimates

source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set reports $::env(BUILD_DIR)/reports
set stage 5_1_global_route

# Routing layers
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer -clock M4-$max_layer

# Layer adjustments
# At placement M2 and M3 carry most of the demand while M5 and M6 sit under 10%. We keep
# more of M2 and M3 free for pin access and push the long wires up, which the detailed
# router then finishes with fewer repair passes.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt -verbose

# Timing repair on routed estimates
# Long port nets came out of detailed routing with up to 30% more slew than global routing
# showed (R08), so electrical repair keeps a fifth of each limit in hand.
estimate_parasitics -global_routing
with_port_buffers_free {repair_design -slew_margin 20 -cap_margin 20}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_hold $::env(HOLD_MARGIN) $::env(SHIFT_HOLD_MARGIN)

# The repairs moved and added cells, so we legalize them and reroute only their nets.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_global_route_congestion_incremental.rpt
global_connect
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/scripts/stage_report.tcl

write_db $::env(BUILD_DIR)/5_1_global_route.odb
