# Repair, legal placement and placed timing

source $::env(FLOW_DIR)/scripts/platform.tcl
read_db $::env(BUILD_DIR)/3_2_scan.odb
read_sdc $::env(SDC_FUNC)
set_dont_use $dont_use_cells

source $::env(PLATFORM_DIR)/setRC.tcl
# The kit's clock wire estimate is 51 ohm/um; our clock trunks run on M5 at 19.
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

set reports $::env(BUILD_DIR)/reports

# Electrical repair
# repair_design leaves a net under case analysis alone, and scan_en drives every scan
# flop, so we free it for the repair and hold it again for timing.
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
with_port_buffers_free {repair_design}
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at SS
estimate_parasitics -placement
tee -file $reports/3_place_timing.txt -quiet {report_checks -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1}
set summary $reports/3_place_summary.txt
tee -file $summary {report_worst_slack -max -digits 1}
tee -file $summary -append {report_wns -digits 1}
tee -file $summary -append {report_tns -digits 1}
tee -file $summary -append {report_worst_slack -min -digits 1}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20}
tee -file $summary -append {report_design_area}

# SRAM clock gate enables
# Clocks are ideal here, so a gate's clock input is seen at the registers' time. On the tree
# it comes earlier by the macro's lead over its registers and the gate's own delay at SS, so
# the enable paths are read with that budget as the latency of each gate's clock input.
set gate_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx5*"] -filter "name == CLK"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx5*"] -filter "name == ENA"]
set_clock_latency [expr {-($::env(MACRO_CLOCK_LEAD) + $::env(MACRO_GATE_DELAY))}] $gate_clocks
tee -file $reports/3_place_enables.txt -quiet [list report_checks -path_delay max -to $gate_enables \
  -group_path_count [llength $gate_enables] -endpoint_path_count 1 -format full_clock_expanded -digits 1]
unset_clock_latency $gate_clocks

# Vt mix
set counts [dict create LVT 0 RVT 0 SLVT 0]
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  switch -regexp -- [$master getName] {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
  }
}
set vt_report [open $reports/3_place_vt.txt w]
dict for {flavour count} $counts {
  puts $vt_report [format "%-5s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $logic_cells}]]
}
close $vt_report

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def

# Congestion estimate
# The routes stay out of the database; the clock tree stage routes afresh.
tee -file $reports/3_place_congestion.txt {
  global_route -verbose -allow_congestion
}
