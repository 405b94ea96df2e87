# Hold buffers of a final database by the endpoint class they serve

source $::env(FLOW_DIR)/scripts/corners.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
read_db $::env(BUILD_DIR)/$stage.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $::env(BUILD_DIR)/$stage.spef]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/$stage.spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(BUILD_DIR)/reports/${stage}_hold.txt w]

# Endpoint classes
# A hold buffer chain ends at the pins that its last buffer drives. We follow each chain
# down through further hold buffers and name the class of every pin it reaches.
proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[lsearch -exact $::env(MACROS) [$master getName]] >= 0} {
      return "SRAM input"
    }
    return "bank input"
  }
  if {[string match SDF* [$master getName]]} {
    switch -- $pin {
      SI { return "scan link (shift)" }
      SE { return "scan enable" }
      default { return "register D" }
    }
  }
  if {[string match DFF* [$master getName]] || [string match ICG* [$master getName]]} {
    return "register D"
  }
  # Through logic, the class of the endpoints that the pin reaches
  set classes {}
  foreach endpoint [get_fanout -from [get_pins [[$iterm getInst] getName]/$pin] -endpoints_only -flat] {
    if {[$endpoint is_top_level_port]} {
      set class "output port"
    } else {
      set class [pin_class [sta::sta_to_db_pin $endpoint]]
    }
    if {$class ni $classes} {
      lappend classes $class
    }
  }
  return [join [lsort $classes] ", "]
}

proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend ends {*}[chain_ends $below]
      }
      continue
    }
    lappend ends $iterm
  }
  foreach bterm [$net getBTerms] {
    lappend ends $bterm
  }
  return $ends
}

# Chain heads
# A chain's head is a hold buffer whose input is not driven by another hold buffer.
set heads {}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set input_net [[$inst findITerm A] getNet]
  set from_hold 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      set from_hold 1
    }
  }
  if {!$from_hold} {
    lappend heads $inst
  }
}

# Buffers in a chain count against the class of its first end; a chain that serves pins of
# several classes is listed as mixed.
proc chain_size {inst} {
  set size 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      incr size [chain_size [$iterm getInst]]
    }
  }
  return $size
}

set classes [dict create]
set endpoints [dict create]
foreach head $heads {
  set ends [chain_ends [[$head findITerm Y] getNet]]
  set names {}
  foreach end $ends {
    if {[string match *dbBTerm* $end]} {
      set class "output port"
    } else {
      set class [pin_class $end]
      dict set endpoints [$end getInst] [$end getMTerm] $class
    }
    if {$class ni $names} {
      lappend names $class
    }
  }
  set class [expr {[llength $names] == 1 ? [lindex $names 0] : "mixed: [join [lsort $names] {, }]"}]
  dict incr classes $class [chain_size $head]
}

puts $report [format "hold buffers %d in %d chains" $buffers [llength $heads]]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts $report [format "  %-60s %6d" $class $count]
}

# Clock skew on the repaired paths
# For every endpoint behind a hold chain, the capture clock's arrival less the launch
# clock's on its worst FF hold path in each mode. A positive skew is what the buffers make up.
proc ff_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrivals {
    return [dict get $corners ff]
  }
  return 0
}

foreach {mode case} {func 0 shift 1} {
  set_case_analysis $case [get_ports scan_en]
  set skews [dict create]
  dict for {inst pins} $endpoints {
    dict for {mterm class} $pins {
      set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
      if {$pin eq ""} {
        continue
      }
      set path [find_timing_paths -to $pin -path_delay min -scenes ff -group_path_count 1]
      if {$path eq ""} {
        continue
      }
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} {
        continue
      }
      set launch [lindex [get_pins -quiet -of_objects [$start instance] -filter "is_clock"] 0]
      set capture [lindex [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"] 0]
      if {$launch eq "" || $capture eq ""} {
        continue
      }
      set skew [expr {1e12 * ([ff_arrival $capture] - [ff_arrival $launch])}]
      dict lappend skews $class $skew
    }
  }
  dict for {class values} $skews {
    set values [lsort -real $values]
    set count [llength $values]
    puts $report [format "%-5s FF %-40s endpoints %5d  skew min %6.1f median %6.1f max %6.1f ps" $mode $class \
      $count [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
  }
}
close $report
