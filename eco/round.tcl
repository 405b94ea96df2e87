# One timing ECO round on a routed level at 1.0 GHz

source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/pin_line_ends.tcl

set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set output $::env(ECO_DIR)/round$round
set reports $::env(ECO_DIR)/reports
file mkdir $reports
puts "eco round $round: $input.odb to $output.odb"

read_db $input.odb
set block [ord::get_db_block]

# Constraints and parasitics
# Every net keeps the extracted parasitics of the round's input, one SPEF for both corners
# as the kit has one set of rules. Repair estimates only the nets that it changes.
# The SDC measures the clock arrivals for its port budgets while it is read, so the SPEF goes
# in first, as in sign-off, and again after the SDC's port loads.
foreach corner {ss ff} {
  read_spef -corner $corner $input.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {ss ff} {
  read_spef -corner $corner $input.spef
}

# Frozen clock tree
# Clock nets, their buffers and gates, and the registers' clock pins stay as the base
# built them, so repair may neither size nor buffer anything on the tree.
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
puts "eco round $round: [llength $held_nets] clock nets and [llength $held_cells] of their drivers held"

# Cells before the round
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Repair
# Only the allowed edits are offered: sizing, Vt swap and buffering. Pin swaps, cloning
# and buffer removal would change the netlist in ways the round does not claim.
set restricted {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
with_port_buffers_free {repair_design -slew_margin 10 -cap_margin 10}
repair_timing -setup -setup_margin $::env(ECO_ROUND_SETUP_MARGIN) -repair_tns 100 {*}$restricted -verbose
repair_hold $::env(ECO_ROUND_HOLD_MARGIN) $::env(ECO_ROUND_HOLD_MARGIN)

# Changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco round $round: [llength $changed] cells added or resized"

foreach object [concat $held_nets $held_cells] {
  $object setDoNotTouch 0
}

# Products
# The database goes out before extraction, which drops the router's patches.
proc write_products {output} {
  write_db $output.odb
  write_def $output.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $output.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $output.spef
}

# A round without edits leaves the layout as it came.
if {![llength $changed]} {
  global_route -end_incremental
  set drc_out [open $reports/round${round}_drc_count.txt w]
  puts $drc_out "round $round cells 0 nets 0 router violations 0"
  close $drc_out
  write_products $output
  exit
}

# Legalization
# Fill comes out so that new and resized cells find free sites, and goes back after routing.
# Unchanged cells are locked, so the placer moves only what the round added or resized.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again
# Every net on an added, resized or moved cell loses its wires, so the router connects
# the new pins afresh.
proc unroute {net rerouted_name} {
  upvar 1 $rerouted_name rerouted
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $rerouted [$net getName]]} {
    return
  }
  dict set rerouted [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $changed || ([dict exists $places $name] && [dict get $places $name] ne [$inst getLocation])} {
    foreach iterm [$inst getITerms] {
      unroute [$iterm getNet] rerouted
    }
  }
}
foreach name [unroute_pin_line_ends $block] {
  dict set rerouted $name 1
}
puts "eco round $round: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/round${round}_congestion.rpt

# Detailed route
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer -clock M4-$max_layer
set drc_report $reports/round${round}_drc.rpt

# The router works only on the nets it was given and the neighbours it has to move for
# them. A stop (such as DRT-1231, a pin without an access point) ends the round: a whole
# route from the guides would move every wire of the level.
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  error "eco round $round: detailed_route stopped: $message"
}

# The router's checker on the whole level, where the level asks for it (ROUTE_CHECK)
set checker "not run"
if {[info exists ::env(ROUTE_CHECK)] && $::env(ROUTE_CHECK)} {
  source $::env(FLOW_DIR)/scripts/route_check.tcl
  set checker [route_check_repair "eco round $round" $reports/round${round}_check.rpt 1 [dict keys $rerouted]]
}
set line_ends [route_pin_line_ends "eco round $round" $reports/round${round}_line_ends.rpt 2]
check_antennas -report_file $reports/round${round}_antenna.txt

set markers 0
if {[file exists $drc_report]} {
  set drc_in [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $drc_in]]
  close $drc_in
}
set drc_out [open $reports/round${round}_drc_count.txt w]
puts $drc_out "round $round cells [llength $changed] nets [dict size $rerouted] router violations $markers checker markers $checker pin line ends $line_ends"
close $drc_out

# Fill
set fillers {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_products $output
