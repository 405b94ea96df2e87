# Repair on extracted parasitics of the routed level, and incremental routing

source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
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

# New and resized cells keep a site clear on each side. On the top the router found no
# access point on the SI pin of a routed scan flop (DRT-1231) once the repair had placed new
# cells around it.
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
puts "eco: [dict size $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# Detailed route of the changes
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer -clock M4-$max_layer

# The router can stop on a pin without an access point (DRT-1231) next to the new cells.
# We take the wires off every net of the named instance as well and route again.
for {set attempt 1} {1} {incr attempt} {
  set route_log $reports/5_3_eco_route_$attempt.log
  if {![catch {tee -file $route_log [list detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1]} message]} {
    break
  }
  set log_in [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log_in]]
  close $log_in
  if {$attempt == 3 || ![llength $pins]} {
    error "eco: detailed_route failed: $message"
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    set name [regsub {/[^/]*$} $pin {}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: $pin has no access point, and no instance $name holds it"
    }
    puts "eco: $pin has no access point, so the nets of [$inst getName] are routed again"
    unroute $inst rerouted
  }
  global_route -end_incremental
}
check_antennas -report_file $reports/5_3_eco_antenna.txt

set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set drc_in [open $reports/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc_in]]
  close $drc_in
}
set drc_out [open $reports/5_3_eco_drc_count.txt w]
puts $drc_out "eco cells [llength $changed] nets [dict size $rerouted] router violations $markers"
close $drc_out

write_db $::env(BUILD_DIR)/5_3_eco.odb
