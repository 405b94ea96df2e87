# Repair on extracted parasitics of the routed level, and incremental routing

source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/pin_line_ends.tcl
read_db $::env(BUILD_DIR)/5_2_detail_route.odb

set reports $::env(BUILD_DIR)/reports
set spef $::env(BUILD_DIR)/5_2_detail_route.spef

# Extraction
# extract_parasitics drops the router's patches from the database, so this step runs in
# a session of its own that writes only the SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}

# Parasitics and constraints
# The SDC takes its port budgets from the clock arrivals that it measures while it is read,
# so the SPEF goes in first. Read before it, the bank's inputs counted from a register 3.2 ps
# later at FF than sign-off's, and the routed repair saw scan_in[2] 3.2 ps kinder. The SPEF
# is read again after the SDC, whose port loads reach a loaded net only then.
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Cells before repair
# Every placed cell is locked, so legalization moves only what repair adds or resizes.
set block [ord::get_db_block]
set masters {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# Repair
# Global routing underestimated a few long nets by up to 30%, so slew and hold are repaired
# once more on the routed wires. Extraction here and at sign-off differ by a few percent,
# which the margins cover.
with_port_buffers_free {repair_design -slew_margin 10 -cap_margin 10}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_hold $::env(ECO_HOLD_MARGIN) $::env(SHIFT_HOLD_MARGIN)

# Changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
if {![llength $changed]} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set drc_out [open $reports/5_3_eco_drc_count.txt w]
  puts $drc_out "eco cells 0 nets 0"
  close $drc_out
  write_db $::env(BUILD_DIR)/5_3_eco.odb
  exit
}

# New and resized cells keep a site clear on each side.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again
# Every net that touches an added or resized cell loses its wires, so the router
# connects the new pins afresh.
proc unroute {inst rerouted_name} {
  upvar 1 $rerouted_name rerouted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

set rerouted {}
foreach inst $changed {
  unroute $inst rerouted
}
foreach name [unroute_pin_line_ends $block] {
  dict set rerouted $name 1
}
puts "eco: [dict size $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# Detailed route of the changes
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer -clock M4-$max_layer

# Route of the changes
# The router works only on the nets it was given and the neighbours it has to move for
# them. A stop (such as DRT-1231, a pin without an access point) ends the stage: a whole
# route from the guides would move every wire of the level.
set drc_report $reports/5_3_eco_drc.rpt
proc route_markers {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set drc_in [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $drc_in]]
  close $drc_in
  return $markers
}

file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  error "eco: the route of the changes stopped: $message"
}
set markers [route_markers $drc_report]

# The router's checker on the whole level, where the level asks for it (ROUTE_CHECK)
set checker "not run"
if {[info exists ::env(ROUTE_CHECK)] && $::env(ROUTE_CHECK)} {
  source $::env(FLOW_DIR)/scripts/route_check.tcl
  set checker [route_check_repair eco $reports/5_3_eco_check.rpt 1]
}
set line_ends [route_pin_line_ends eco $reports/5_3_eco_line_ends.rpt 2]
check_antennas -report_file $reports/5_3_eco_antenna.txt

set drc_out [open $reports/5_3_eco_drc_count.txt w]
puts $drc_out "eco cells [llength $changed] nets [dict size $rerouted] router violations $markers checker markers $checker pin line ends $line_ends"
close $drc_out

write_db $::env(BUILD_DIR)/5_3_eco.odb
