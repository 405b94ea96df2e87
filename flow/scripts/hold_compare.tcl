# Hold buffers of one top database, the endpoints they serve, and hold timing at one corner

set database $::env(HOLD_DB)
set block_lib $::env(HOLD_BLOCK_LIB)
set sdc $::env(HOLD_SDC)
set out $::env(HOLD_OUT)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$corner ni {SS FF}} { error "hold_compare: HOLD_CORNER must be SS or FF, not '$corner'" }
foreach input [list $database $block_lib $sdc {*}$spef] {
  if {![file readable $input]} { error "hold_compare: cannot read $input" }
}
file mkdir $out

# Kit views at this corner
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavor {L R SL} {
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $block_lib

# Design and constraints
# A stage before routing has no SPEF, and its wires are estimated from placement as the
# flow's own stage reports do.
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories {fakeregfile_64x64 fakeram_256x128}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Endpoint classes
# The names follow flow/scripts/hold_report.tcl, so the counts can be set beside its report.
proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$name in $::memories ? "SRAM input" : "bank input"}]
  }
  if {[string match SDF* $name]} {
    return [expr {$pin eq "SI" ? "scan link (shift)" : $pin eq "SE" ? "scan enable" : "register D"}]
  }
  if {[string match DFF* $name] || [string match ICG* $name]} {
    return "register D"
  }
  return ""
}

# The timing endpoints behind a pin that a chain drives: the pin itself at a register or
# a macro, or the endpoints of its fanout through logic.
proc endpoints_of {iterm} {
  if {[pin_class $iterm] ne ""} {
    return [list $iterm]
  }
  set found {}
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
    if {[$endpoint is_top_level_port]} {
      lappend found [[ord::get_db_block] findBTerm [get_full_name $endpoint]]
    } else {
      lappend found [sta::sta_to_db_pin $endpoint]
    }
  }
  return $found
}

proc end_name {end} {
  if {[string match *dbBTerm* $end]} {
    return [$end getName]
  }
  return "[[$end getInst] getName]/[[$end getMTerm] getName]"
}

proc end_class {end} {
  if {[string match *dbBTerm* $end]} {
    return "output port"
  }
  return [pin_class $end]
}

# Loads of a chain below a buffer, through further hold buffers
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend loads {*}[chain_loads $below]
      }
      continue
    }
    lappend loads $iterm
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc chain_members {inst} {
  set members [list $inst]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
      lappend members {*}[chain_members [$iterm getInst]]
    }
  }
  return $members
}

# Chains
# A chain's head is a hold buffer whose input no other hold buffer drives. Every buffer of
# a chain counts against the chain's class, as in the flow's own report.
set buffers [open $out/buffers.tsv w]
puts $buffers [join {buffer master x y head chain_class driver endpoints} \t]
set chain_count 0
set buffer_count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffer_count
  set input_net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  incr chain_count
  set driver_name [expr {$driver eq "" ? [join [lmap bterm [$input_net getBTerms] {$bterm getName}]] : [end_name $driver]}]

  set names {}
  set classes {}
  foreach load [chain_loads [[$inst findITerm Y] getNet]] {
    if {[string match *dbBTerm* $load]} {
      set ends [list $load]
    } else {
      set ends [endpoints_of $load]
    }
    foreach end $ends {
      set class [end_class $end]
      if {$class ni $classes} {
        lappend classes $class
      }
      lappend names [end_name $end]
    }
  }
  set chain_class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join [lsort $classes] {, }]"}]
  foreach member [chain_members $inst] {
    lassign [center $member] x y
    puts $buffers [join [list [$member getName] [[$member getMaster] getName] [format %.2f $x] [format %.2f $y] \
      [$inst getName] $chain_class $driver_name [join [lsort -unique $names]]] \t]
  }
}
close $buffers
puts "hold_compare: $buffer_count hold buffers in $chain_count chains"

# Clock arrival at every register and macro clock pin
# The midpoint of early and late, as the SDC's port budgets measure it, and the register
# that the budgets take as the clock's mean.
set clocks [open $out/clock_pins.tsv w]
puts $clocks [join {clock pin x y arrival_ps} \t]
set sinks [::clock_arrival::latencies]
dict for {clock pins} $sinks {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center [$iterm getInst]] x y
    dict for {scene time} $corners {
      puts $clocks [join [list $clock [get_full_name $pin] [format %.2f $x] [format %.2f $y] [format %.2f [expr {$time * 1e12}]]] \t]
    }
  }
}
close $clocks

set summary [open $out/summary.txt w]
puts $summary "database $database"
puts $summary "spef [expr {$spef eq "" ? "none, placement estimate" : $spef}]"
puts $summary "corner $corner"
puts $summary "hold buffers $buffer_count chains $chain_count"
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {scene time} $means {
    puts $summary [format "mean %s %.2f ps over %d registers" $clock [expr {$time * 1e12}] [dict size $pins]]
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  puts $summary "reference $clock $label"
}
close $summary

# Worst hold path of every endpoint
# The JSON form gives the arrival at every pin of the launch clock, the data path and the
# capture clock, which the comparison reads.
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format json \
  -digits 4 > $out/hold_paths.json
