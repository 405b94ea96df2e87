# Insertion delay and skew of every clock, at each corner

# The measure comes from the SDC's own arrival helper, so these figures are the latencies
# that the port budgets count from: the mid point of early and late arrival at each
# register's active edge, macros left out.
set clock_file [open $reports/${stage}_clocks.txt w]

source $::env(FLOW_DIR)/scripts/register_groups.tcl
set port_registers [port_registers]

# Boundary registers
# At a top, the registers that drive a block's inputs or take its outputs are listed for
# each block, so that their balance with the block's own registers can be read.
set boundary_registers [boundary_registers]

foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    puts $clock_file "$name: ideal or no registers"
    continue
  }
  foreach corner [dict keys $means] {
    set all {}
    set at_ports {}
    dict for {pin corners} $pins {
      set latency [expr {1e12 * [dict get $corners $corner]}]
      lappend all $latency
      if {[dict exists $port_registers [get_name [$pin instance]]]} {
        lappend at_ports $latency
      }
    }
    set mean [expr {1e12 * [dict get $means $corner]}]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $clock_file [format "%-5s %-3s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
      $name $corner [llength $all] $low $mean $high [expr {$high - $low}]]
    if {[llength $at_ports]} {
      set port_mean [expr {[tcl::mathop::+ {*}$at_ports] / [llength $at_ports]}]
      set off [tcl::mathfunc::max {*}[lmap latency $at_ports { expr {abs($latency - $mean)} }]]
      puts $clock_file [format "%-5s %-3s port registers %5d  mean %6.1f ps  furthest from the clock's mean %5.1f ps" \
        $name $corner [llength $at_ports] $port_mean $off]
    }
    dict for {inst members} $boundary_registers {
      set facing {}
      dict for {pin corners} $pins {
        if {[dict exists $members [get_name [$pin instance]]]} {
          lappend facing [expr {1e12 * [dict get $corners $corner]}]
        }
      }
      if {[llength $facing]} {
        puts $clock_file [format "%-5s %-3s boundary registers of %s %5d  mean %6.1f min %6.1f max %6.1f ps" \
          $name $corner $inst [llength $facing] [expr {[tcl::mathop::+ {*}$facing] / [llength $facing]}] \
          [tcl::mathfunc::min {*}$facing] [tcl::mathfunc::max {*}$facing]]
      }
    }
  }
}

# Macro clock pins
# SRAMs hang on register leaves, and a bank's clock pin leads its own registers by the
# insertion delay in its view, so both are listed against the register mean.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner seconds} $corners {
        puts $clock_file [format "macro %-40s %-5s %-3s arrival %6.1f ps" [get_full_name $pin] $clock $corner [expr {1e12 * $seconds}]]
      }
    }
  }
}

# Clock pin slew
# Sign-off holds it at the typical corner, which we do not load; the slow corner's
# figure here is the upper bound.
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $clock_file [format "worst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]

close $clock_file
