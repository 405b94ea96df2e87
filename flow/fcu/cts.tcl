# Top's clock tree: the banks' insertion delay and the port registers

source $::env(FLOW_DIR)/scripts/register_groups.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get [dict get $arrivals clk] $corner]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Bank insertion from the views
# A bank's view gives the earliest and latest arrival at its registers behind the clock pin
# (min and max_clock_tree_path). We take their mid point as the bank's own mean insertion.
set bank_insertion {}
foreach {corner suffix} {ss SS ff FF} {
  set view [open $::env(BLOCK_VIEWS)/fcu_bank_$suffix.lib]
  set text [read $view]
  close $view
  set ends {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "cts: no ${side}_clock_tree_path in the bank's $suffix view"
    }
    lappend ends $value
  }
  dict set bank_insertion $corner [mean $ends]
  puts [format "cts: bank insertion at %s %.1f to %.1f ps" $corner {*}$ends]
}

set banks [dict keys [set facing [boundary_registers]]]

# Mean arrival at a bank's registers less that at the top's registers that face it, for
# every bank and both corners.
proc bank_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  foreach bank $::banks {
    set members [dict get $::facing $bank]
    foreach corner {ss ff} {
      set arrivals {}
      dict for {pin corners} $pins {
        if {[dict exists $members [get_name [$pin instance]]]} {
          lappend arrivals [expr {1e12 * [dict get $corners $corner]}]
        }
      }
      set inside [expr {[clock_arrival_ps [get_pins $bank/clk] $corner] + [dict get $::bank_insertion $corner]}]
      dict set offsets $bank $corner [expr {$inside - [mean $arrivals]}]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {bank corners} $offsets {
    dict for {corner offset} $corners {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

# Register branch
# The builder balances the register tree against the bank tree with a chain of delay
# buffers at the register tree's root, sized from its own estimate of the banks' insertion.
# That left the top's boundary registers 40 to 50 ps ahead of the banks' registers at SS,
# so we rebuild the chain here and choose its length from measured arrivals. The fork is
# the last net that both a bank's clock pin and a register reach from the root.
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nets_to_root {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

set bank_path [nets_to_root [[$block findInst [lindex $banks 0]] findITerm clk]]
set register_pin [lindex [dict keys [lindex [::clock_arrival::measure clk] 1]] 0]
set register_path [nets_to_root [sta::sta_to_db_pin $register_pin]]
set fork ""
foreach net $register_path {
  if {[lsearch -exact $bank_path $net] >= 0} {
    set fork $net
    break
  }
}
if {$fork eq ""} {
  error "cts: no common net between the bank and register trees"
}

# The chain runs from the fork to the first buffer that drives more than one load.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set head [driver_of [lindex $register_path [expr {[lsearch -exact $register_path $fork] - 1}]]]
set chain {}
while {1} {
  set loads [loads_of [[$head findITerm Y] getNet]]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  lappend chain $head
  set head [[lindex $loads 0] getInst]
}
set head_input [$head findITerm A]
puts "cts: register branch leaves [$fork getName] through [llength $chain] single-load buffers to [$head getName]"

# Take the chain out, so the branch head hangs on the fork.
set chain_nets [lmap cell $chain { [$cell findITerm Y] getNet }]
foreach cell $chain {
  odb::dbInst_destroy $cell
}
$head_input connect $fork
foreach net $chain_nets {
  odb::dbNet_destroy $net
}

# New chain
# Stages stand on the line from the fork's driver to the branch head, all of one master,
# and we keep the length whose worst bank offset over both corners is smallest.
set stage_master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
lassign [[driver_of $fork] getLocation] start_x start_y
lassign [$head getLocation] end_x end_y

proc build_chain {length} {
  set net $::fork
  set cells {}
  for {set stage 1} {$stage <= $length} {incr stage} {
    set cell [odb::dbInst_create $::block $::stage_master clkdelay_$stage]
    set output [odb::dbNet_create $::block clknet_delay_$stage]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    set share [expr {double($stage) / ($length + 1)}]
    $cell setLocation [expr {round($::start_x + $share * ($::end_x - $::start_x))}] \
      [expr {round($::start_y + $share * ($::end_y - $::start_y))}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set net $output
  }
  $::head_input disconnect
  $::head_input connect $net
  return $cells
}

proc remove_chain {cells} {
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  $::head_input disconnect
  $::head_input connect $::fork
}

set best_length 0
set best_offset inf
for {set length 0} {$length <= 16} {incr length} {
  set cells [build_chain $length]
  estimate_parasitics -placement
  set offsets [bank_offsets]
  set worst [worst_offset $offsets]
  puts [format "cts: %2d delay stages, worst bank offset %5.1f ps (%s)" $length $worst \
    [join [lmap {bank corners} $offsets { format "%s %+.1f/%+.1f" $bank {*}[dict values $corners] }] ", "]]
  remove_chain $cells
  if {$worst < $best_offset} {
    set best_length $length
    set best_offset $worst
  } elseif {$worst > $best_offset + 20} {
    break
  }
}
build_chain $best_length
estimate_parasitics -placement
puts [format "cts: %d delay stages between the fork and the register tree, worst bank offset %.1f ps" \
  $best_length $best_offset]

# Port registers
# The builder hangs a few registers on buffers above the leaves, and a port register there
# came 36 ps ahead of the clock's mean at SS, against the 30 ps that the port budgets allow.
# A port register more than 20 ps off the mean moves to the leaf within 25 um whose
# registers lie nearest the mean, and a leaf takes at most two of them.
set port_limit 20.0
set reach [expr {25 * [$block getDbUnitsPerMicron]}]
lassign [::clock_arrival::measure clk] name pins means
set clock_mean [expr {1e12 * [dict get $means ss]}]
set leaf_arrivals {}
dict for {pin corners} $pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend leaf_arrivals $net [expr {1e12 * [dict get $corners ss]}]
}
set ports [port_registers]
set taken {}
set moved 0
set early_ports {}
dict for {pin corners} $pins {
  if {![dict exists $ports [get_name [$pin instance]]]} {
    continue
  }
  set offset [expr {1e12 * [dict get $corners ss] - $clock_mean}]
  if {abs($offset) <= $port_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_offset abs($offset)
  dict for {net arrivals} $leaf_arrivals {
    if {[dict exists $taken $net] && [dict get $taken $net] >= 2} {
      continue
    }
    lassign [[driver_of $net] getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
      continue
    }
    set leaf_offset [expr {abs([mean $arrivals] - $clock_mean)}]
    if {$leaf_offset < $best_offset} {
      set best $net
      set best_offset $leaf_offset
    }
  }
  if {$best eq ""} {
    if {$offset < 0} {
      lappend early_ports $pin
    }
    puts [format "cts: %s %+.1f ps off the mean, no better leaf within reach" [get_full_name $pin] $offset]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr taken $best
  incr moved
  puts [format "cts: %s from %+.1f ps to the leaf of %s, %.1f ps off the mean" [get_full_name $pin] $offset \
    [[driver_of $best] getName] $best_offset]
}
estimate_parasitics -placement
puts "cts: $moved port registers moved to other leaves"

# Early port registers without a better leaf
# In R14 push_data[33]_reg hung on a buffer above the leaves, 29.1 ps ahead of the mean at
# SS, with no leaf within reach; the routed level read 29.5 ps against 30, and the ECO
# revision, on the same tree, 30.2. Such a register gets a clock buffer of its own beside
# it. We try each clock buffer master and keep the one that brings the register nearest the
# mean at both corners, or none if none does better.
set port_buffer_masters [lmap size {2 3 4 8} { format "BUFx%d_ASAP7_75t_%s" $size $vt }]
proc port_offsets {pin} {
  lassign [::clock_arrival::measure clk] name pins means
  set corners [dict get $pins $pin]
  set offsets {}
  foreach corner {ss ff} {
    dict set offsets $corner [expr {1e12 * ([dict get $corners $corner] - [dict get $means $corner])}]
  }
  return $offsets
}
proc worst_of {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]]
}
set delayed 0
foreach pin $early_ports {
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  set name [$register getName]
  set clock_net [$iterm getNet]
  set before [port_offsets $pin]
  set best ""
  set best_worst [worst_of $before]
  foreach master_name $port_buffer_masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "cts: no master $master_name"
    }
    set buffer [odb::dbInst_create $block $master clkport_$delayed]
    set output [odb::dbNet_create $block clknet_port_$delayed]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    place_beside $buffer $iterm
    estimate_parasitics -placement
    set offsets [port_offsets $pin]
    puts [format "cts: %s behind %s: %+.1f ps at SS, %+.1f ps at FF" $name $master_name {*}[dict values $offsets]]
    $iterm disconnect
    $iterm connect $clock_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    if {[worst_of $offsets] < $best_worst} {
      set best $master
      set best_worst [worst_of $offsets]
    }
  }
  if {$best eq ""} {
    puts [format "cts: %s keeps its place in the tree, no buffer brings it nearer the mean" $name]
    continue
  }
  set buffer [odb::dbInst_create $block $best clkport_$delayed]
  set output [odb::dbNet_create $block clknet_port_$delayed]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  place_beside $buffer $iterm
  incr delayed
  puts [format "cts: %s gets a clock buffer %s of its own, %.1f ps off the mean at worst" $name \
    [$best getName] $best_worst]
}
estimate_parasitics -placement
puts "cts: $delayed port registers with a clock buffer of their own"
lassign [::clock_arrival::measure clk] name pins means
foreach corner {ss ff} {
  set clock_mean [expr {1e12 * [dict get $means $corner]}]
  set furthest 0.0
  dict for {pin corners} $pins {
    if {[dict exists $ports [get_name [$pin instance]]]} {
      set furthest [expr {max($furthest, abs(1e12 * [dict get $corners $corner] - $clock_mean))}]
    }
  }
  puts [format "cts: port registers at %s within %.1f ps of the clock's mean" $corner $furthest]
}

# Join lanes
# Lane i of the join takes bank i's drained colors. In release 1.1 the tree clocked lane 1's
# registers 22.4 ps later than 1.0's had, while bank 1's launch stayed, and hold repair put
# 201 buffers on those paths. A leaf whose lane registers come more than 10 ps after their
# bank's registers is fed from one level higher, through a buffer of its own beside the upper
# driver. In a trial the leaf hung on the upper net directly came 30 to 35 ps earlier, too far,
# and its wire slowed every register under that net, so that the port registers' spread at SS
# went from 16.3 to 25.7 ps. A change stays only if it brings the lane nearer its bank, keeps
# the port registers within 20 ps of the clock's mean (or within their spread before the step,
# if that is wider) and keeps the leaf's clock pins within 75 ps of slew at SS.
set lane_limit 10.0
set lane_slew_limit 75.0
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Lane registers by leaf net, with their arrivals at SS and their worst clock pin slew, and the
# furthest port register from the clock's mean at SS and FF
proc lane_state {bank} {
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  set slews {}
  set furthest 0.0
  dict for {pin corners} $pins {
    set register [get_name [$pin instance]]
    if {[dict exists [dict get $::facing $bank] $register] && [string match u_join.* $register]} {
      set leaf [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaves $leaf [expr {1e12 * [dict get $corners ss]}]
      set slew [get_property $pin slew_max]
      if {![dict exists $slews $leaf] || $slew > [dict get $slews $leaf]} {
        dict set slews $leaf $slew
      }
    }
    if {[dict exists $::ports $register]} {
      foreach corner {ss ff} {
        set furthest [expr {max($furthest, abs(1e12 * ([dict get $corners $corner] - [dict get $means $corner])))}]
      }
    }
  }
  return [list $leaves $slews $furthest]
}

proc bank_arrival {bank corner} {
  return [expr {[clock_arrival_ps [get_pins $bank/clk] $corner] + [dict get $::bank_insertion $corner]}]
}

set lane_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set lane_buffers 0
set raised 0
foreach bank $banks {
  set target [bank_arrival $bank ss]
  lassign [lane_state $bank] leaves slews furthest_before
  dict for {leaf arrivals} $leaves {
    set offset [expr {[mean $arrivals] - $target}]
    if {$offset <= $lane_limit} {
      continue
    }
    set buffer [driver_of $leaf]
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set upper [driver_of $parent]
    if {$upper eq "" || [$upper findITerm A] eq "NULL"} {
      continue
    }
    incr lane_buffers
    set lane_buffer [odb::dbInst_create $block $lane_master clklane_$lane_buffers]
    set lane_net [odb::dbNet_create $block clknet_lane_$lane_buffers]
    $lane_net setSigType CLOCK
    lassign [$upper getLocation] upper_x upper_y
    $lane_buffer setLocation [expr {$upper_x + [[$upper getMaster] getWidth]}] $upper_y
    $lane_buffer setPlacementStatus PLACED
    [$lane_buffer findITerm A] connect [[$upper findITerm A] getNet]
    [$lane_buffer findITerm Y] connect $lane_net
    $input disconnect
    $input connect $lane_net
    estimate_parasitics -placement
    lassign [lane_state $bank] moved_leaves moved_slews furthest
    set moved [expr {[mean [dict get $moved_leaves $leaf]] - $target}]
    set slew [dict get $moved_slews $leaf]
    if {abs($moved) < abs($offset) && $furthest <= max(20.0, $furthest_before) && $slew <= $lane_slew_limit} {
      incr raised
      puts [format "cts: %s leaf %s from %+.1f to %+.1f ps against %s's registers, port registers within %.1f ps, slew %.1f ps" \
        $bank [$buffer getName] $offset $moved $bank $furthest $slew]
    } else {
      $input disconnect
      $input connect $parent
      odb::dbInst_destroy $lane_buffer
      odb::dbNet_destroy $lane_net
      estimate_parasitics -placement
      puts [format "cts: %s leaf %s stays: %+.1f ps against %s's registers when raised, port registers within %.1f ps, slew %.1f ps" \
        $bank [$buffer getName] $moved $bank $furthest $slew]
    }
  }
}
puts "cts: $raised join lane leaves fed from one level higher"

set lane_file [open $::env(BUILD_DIR)/reports/4_cts_join_lanes.txt w]
foreach bank $banks {
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner {ss ff} {
    set arrivals {}
    dict for {pin corners} $pins {
      set register [get_name [$pin instance]]
      if {[dict exists [dict get $facing $bank] $register] && [string match u_join.* $register]} {
        lappend arrivals [expr {1e12 * [dict get $corners $corner]}]
      }
    }
    if {![llength $arrivals]} {
      error "cts: no join registers face $bank"
    }
    set line [format "join lane of %s %s registers %4d  median %6.1f ps  bank registers %6.1f ps  offset %+6.1f ps" \
      $bank $corner [llength $arrivals] [median $arrivals] [bank_arrival $bank $corner] \
      [expr {[median $arrivals] - [bank_arrival $bank $corner]}]]
    puts $lane_file $line
    puts "cts: $line"
  }
}
close $lane_file
