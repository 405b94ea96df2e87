# Detailed route and antenna check

source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/pin_line_ends.tcl
read_db $::env(BUILD_DIR)/5_1_global_route.odb

set reports $::env(BUILD_DIR)/reports
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer -clock M4-$max_layer

# Detailed route
# The thread count comes from the openroad command line (THREADS).
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set line_ends [route_pin_line_ends route $reports/5_route_drc.rpt 2]

# Antennas
# The kit's LEFs carry no antenna rules and it has no diode cell, so this check can only
# confirm that; repair_antennas would have nothing to insert.
check_antennas -report_file $reports/5_route_antenna.txt

# The router writes no marker file when it ends clean.
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc_in [open $reports/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc_in]]
  close $drc_in
}
set drc_out [open $reports/5_route_drc_count.txt w]
puts $drc_out "router violations $markers pin line ends $line_ends"
close $drc_out

write_db $::env(BUILD_DIR)/5_2_detail_route.odb
