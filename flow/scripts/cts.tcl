# Clock tree, timing repair at both corners, legal placement

source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC_FUNC)
set_dont_use $dont_use_cells

source $::env(PLATFORM_DIR)/setRC.tcl
# The kit's clock wire estimate is 51 ohm/um; our clock trunks run on M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set stage 4_cts

# Output buffers
# Scan stitching joins the last flop of a chain to its scan_out port on the net that also
# feeds the flop's own logic. An output that shares its net with logic, or whose driver is
# no buffer or inverter, gets a buffer of its own, so its load stays off the logic.
set vt [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match TIE* [$driver getName]]} {
    continue
  }
  if {[llength [$net getITerms]] == 1 && [regexp {^(BUF|INV)} [$driver getName]]} {
    continue
  }
  # The port keeps its net, whose name may be the port's own: a netlist would otherwise
  # join that name back to the port and short the buffer.
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set logic_net [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  [$buffer findITerm A] connect $logic_net
  [$buffer findITerm Y] connect $net
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  puts "cts: [$bterm getName] gets a buffer of its own"
}

# global_connect passes over cells marked do-not-touch, so the buffers get their
# supplies before repair is told to leave them alone.
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

# SRAM clocks off the tree
# The tree builder gives SRAMs a macro tree of their own, which clocks them well ahead of
# the flops that talk to them and costs hundreds of hold buffers. Each SRAM clock pin is
# driven by its own clock gate beside it, so we take the gate's clock input off before the
# tree and hang it on the register tree after. A pin without a gate comes off itself.
set sram_clocks {}
foreach sram [get_cells -filter "is_memory"] {
  foreach pin [get_pins -of_objects $sram] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set input $iterm
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm CLK]
      }
    }
    lappend sram_clocks [list $iterm $input [$input getNet] $pin]
    $input disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Clock tree
# Buffers come in the flops' own flavour, the first of VT_LIST. A bank's view gives the
# insertion delay behind its clock pin, which the tree builder counts, so at the top the
# bank's registers and the boundary registers facing them are clocked together.
set clock_buffers [lmap size {4 8 12} { format "BUFx%d_ASAP7_75t_%s" $size $vt }]
estimate_parasitics -placement

# Spare flops join the tree like any other sink. The tree builder cannot move a
# do-not-touch flop onto a leaf (ODB-0370), so they are free until the tree is done.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_ARGS)

# Trunk spacing rule
# The builder's rule doubles the spacing of the trunk nets on every layer. Below M4 those
# nets only reach the M1 pins of their buffers, one LEF spacing from the rails. The router
# lets that pass while it routes them, but every later session reads them at the full rule
# and reports each pin beside a rail. The rule keeps the LEF spacing on M1 to M3.
foreach rule [$block getNonDefaultRules] {
  foreach layer {M1 M2 M3} {
    set_ndr_layer_rule [ord::get_db_tech] $rule $layer *1 1
  }
}

# SRAM clocks onto the register tree
# From the SRAM's own clock net we follow the tree down to the leaf buffers that clock
# registers and take the leaf nearest the pin. An SRAM pin hung on a leaf itself, 20 to
# 45 um away, came 50 to 100 ps late. Release 1.2 hung it on a copy of that leaf beside the
# pin, fed from one level above the leaf, so the SRAM was clocked about 20 ps ahead of the
# registers around it. That is useful skew both ways: the SRAM's 50 ps hold time cost two
# to three hold buffers an input at FF, and its read paths are the bank's longest
# (187 ps of slack at SS against 268 ps for its inputs, 222 and 241 ps once fed earlier).
# The clock gate now takes the copy's place. We build the copy for a moment to measure the
# pin's arrival that way, which is the target, and then feed the gate from the level of
# the leaf's branch that brings the pin nearest it. The metadata read clock launches the
# slot update loop, so it takes the nearest level that is not later than the target.
set ::register_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set ::register_clocks $iterm 1
  }
}

proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    if {$below eq "NULL"} {
      continue
    }
    foreach load [$below getITerms] {
      if {[dict exists $::register_clocks $load]} {
        lappend leaves $inst
        break
      }
    }
    lappend leaves {*}[leaf_buffers $below]
  }
  return $leaves
}

# A new clock buffer stands 3 um outside the macro, level with the pin it drives.
proc place_beside {cell iterm} {
  set offset [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  if {[$pin_box xMin] + [$pin_box xMax] > [$macro_box xMin] + [$macro_box xMax]} {
    set x [expr {[$macro_box xMax] + $offset}]
  } else {
    set x [expr {[$macro_box xMin] - $offset - [[$cell getMaster] getWidth]}]
  }
  $cell setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $cell setPlacementStatus PLACED
}

proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc macro_arrival {pin} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set corners [dict get $arrivals clk]
  return [list [expr {1e12 * [dict get $corners ss]}] [expr {1e12 * [dict get $corners ff]}]]
}

set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]
set clones 0
set gate_feeds 0
set macro_clock_lines {}
foreach record $sram_clocks {
  lassign $record iterm input root sta_pin
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance inf
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf below [$root getName] for [[$iterm getInst] getName]"
  }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

  # Release 1.2's copy of the leaf, fed from one level above it
  incr clones
  set clone [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$clones]
  set clone_net [odb::dbNet_create $block clknet_sram_$clones]
  $clone_net setSigType CLOCK
  set feed [input_net [net_driver [input_net $nearest]]]
  [$clone findITerm A] connect $feed
  [$clone findITerm Y] connect $clone_net
  set gate_net [$iterm getNet]
  if {$input ne $iterm} {
    $iterm disconnect
  }
  $iterm connect $clone_net
  place_beside $clone $iterm
  lassign [macro_arrival $sta_pin] target_ss target_ff
  if {$input eq $iterm} {
    lappend macro_clock_lines [format "%-40s copy of %-24s  target %6.1f %6.1f  arrival %6.1f %6.1f ps" \
      $pin_name [$nearest getName] $target_ss $target_ff $target_ss $target_ff]
    continue
  }
  $iterm disconnect
  $iterm connect $gate_net
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_net

  # Gate fed from the level nearest the target
  # A tree net that also carried the wire to the gate, 30 to 60 um, came 5 to 19 ps later at
  # every register below it. The gate therefore has a buffer of its own, which stands beside
  # the driver of the net that feeds it, so that net sees one more pin and no long wire.
  set late_limit inf
  if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_128x64" && [[$iterm getMTerm] getName] eq "rclk"} {
    set late_limit 0.0
  }
  incr gate_feeds
  set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_gate_$gate_feeds]
  set feed_net [odb::dbNet_create $block clknet_gate_$gate_feeds]
  $feed_net setSigType CLOCK
  [$feed_buffer findITerm Y] connect $feed_net
  $input connect $feed_net
  set feed_input [$feed_buffer findITerm A]
  set best ""
  set best_miss inf
  set best_arrival {}
  set net $feed
  set level 1
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    lassign [$driver getLocation] x y
    $feed_buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $feed_buffer setPlacementStatus PLACED
    $feed_input connect $net
    set arrival [macro_arrival $sta_pin]
    set miss [expr {[lindex $arrival 0] - $target_ss}]
    puts [format "cts: %s fed from %s (leaf input %d up): %+.1f ps at SS against the target" $pin_name [$net getName] $level $miss]
    $feed_input disconnect
    if {$miss <= $late_limit && abs($miss) < abs($best_miss)} {
      set best $net
      set best_miss $miss
      set best_arrival $arrival
      set best_level $level
    }
    if {$miss < 0 && $best ne "" && abs($miss) >= abs($best_miss)} {
      break
    }
    if {[$driver findITerm A] eq "NULL"} {
      break
    }
    set net [input_net $driver]
    incr level
  }
  if {$best eq ""} {
    error "cts: no level of the tree feeds $pin_name no later than its target"
  }
  set driver [net_driver $best]
  lassign [$driver getLocation] x y
  $feed_buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $feed_input connect $best
  lappend macro_clock_lines [format "%-40s gate from %-22s  target %6.1f %6.1f  arrival %6.1f %6.1f ps" \
    $pin_name "[$best getName] ($best_level up)" $target_ss $target_ff {*}$best_arrival]
  puts [format "cts: %s gate fed from %s through %s, %.1f um from the pin's leaf, %+.1f ps at SS against the target" \
    $pin_name [$best getName] [$feed_buffer getName] [expr {$nearest_distance / double($dbu)}] $best_miss]
}

# Block clock pins
# The tree builder reaches the banks through a small macro tree whose last wires run over
# 100 um, which left a 190 ps edge at each bank's clock pin. A buffer beside the pin gives
# the bank the sharp edge that its own tree and its view assume, for about 25 ps more.
foreach inst [$block getInsts] {
  if {![info exists ::env(BLOCKS)] || [[$inst getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set name [$inst getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] clkbuf_$name]
    set buffered [odb::dbNet_create $block clknet_$name]
    $buffered setSigType CLOCK
    set clock_net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
    place_beside $buffer $iterm
    puts "cts: [get_full_name $pin] gets a clock buffer beside it"
  }
}

# Level's own tree adjustments
if {[file exists $::env(LEVEL_DIR)/cts.tcl]} {
  source $::env(LEVEL_DIR)/cts.tcl
}
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

detailed_placement

# Constraints on the built tree
# The port budgets count from the mean arrival at the registers, which only exists once
# the tree does, so we read the SDC again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Electrical repair
# As at placement, scan_en is freed so that repair_design buffers its net.
unset_case_analysis [get_ports scan_en]
with_port_buffers_free {repair_design}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# Timing repair, SS and FF together
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_hold $::env(HOLD_MARGIN) $::env(SHIFT_HOLD_MARGIN)

# Legal placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(BUILD_DIR)/4_cts.odb

# SRAM clock pins against their targets, SS and FF, as the tree left them
set macro_clock_file [open $reports/4_cts_macro_clocks.txt w]
puts $macro_clock_file [join $macro_clock_lines \n]
close $macro_clock_file

# Reports
source $::env(FLOW_DIR)/scripts/stage_report.tcl
