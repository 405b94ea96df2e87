# SRAM clock gates at the tree stage, one corner a session (REPORT_CORNER)

set corner [string tolower $::env(REPORT_CORNER)]
set corner_set [list $corner [string toupper $corner]]
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set report [open $::env(REPORT_FILE) a]
set slew_limit 60.0

proc arrival_ps {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get [dict get $arrivals clk] $::corner]}]
}

# Clock pins and gates
# Sign-off holds every register and macro clock pin to 60 ps of slew at the typical corner,
# so only that corner's figure is marked against it.
puts $report "corner $corner"
foreach sram [get_cells -filter "is_memory"] {
  foreach pin [get_pins -of_objects $sram] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set line [format "  %-40s arrival %6.1f ps  slew %5.1f ps (limit %.0f)" [get_full_name $pin] [arrival_ps $pin] \
      $slew $slew_limit]
    set gate [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[llength $gate] && [string match ICG* [get_property $gate ref_name]]} {
      set delay [expr {[arrival_ps $pin] - [arrival_ps [get_pins [get_full_name $gate]/CLK]]}]
      append line [format "  gate %s delay %5.1f ps" [get_property $gate ref_name] $delay]
    }
    if {$corner eq "tt" && $slew > $slew_limit} {
      append line "  OVER"
    }
    puts $report $line
  }
}

# Enable paths and SRAM read paths, slow corner only
proc worst_slack_ps {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%+.1f" [get_property [lindex $paths 0] slack]]
}

if {$corner eq "ss"} {
  set sram_outputs [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == output"]
  foreach {label sdc} [list "960 MHz" $::env(SDC_FUNC) "1.0 GHz" $::env(ECO_SDC_FUNC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts $report "ss $label"
    foreach gate [get_cells -filter "ref_name =~ ICGx5*"] {
      set enable [get_pins [get_full_name $gate]/ENA]
      puts $report [format "  enable %-40s slack %s ps" [get_full_name $enable] [worst_slack_ps -to $enable]]
    }
    puts $report [format "  worst SRAM read path slack %s ps" [worst_slack_ps -through $sram_outputs]]
    foreach sram [get_cells -filter "is_memory"] {
      set outputs [get_pins -of_objects $sram -filter "direction == output"]
      puts $report [format "  read path from %-30s slack %s ps" [get_full_name $sram] [worst_slack_ps -through $outputs]]
    }
  }
}
close $report
