# Flat timing of fcu and its four banks, one corner and one mode a session (OpenSTA)

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {SS FF}} { error "flat_timing: FLAT_CORNER must be SS or FF, not '$corner'" }
if {$mode ni {func shift}} { error "flat_timing: FLAT_MODE must be func or shift, not '$mode'" }

set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set bank_spef $::env(FLAT_BANK_SPEF)
set reports $::env(FLAT_REPORTS)
foreach input [list $top_netlist $top_spef $bank_netlist $bank_spef] {
  if {![file readable $input]} { error "flat_timing: cannot read $input" }
}
file mkdir $reports
set tag flat_${corner}_$mode
set report $reports/$tag.rpt
close [open $report w]

set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}

# Kit views at this corner
# The kit ships a second, later SIMPLE RVT view at FF only, so we name each group's release.
# The bank's Liberty view is never read, so fcu_bank can only link to its netlist.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT RVT SLVT"}]
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
suppress_msg 1212

# The kit's ICG passes no rising edge in OpenSTA once ENA or SE is held at 1, as scan_en
# does in shift mode, because the condition on its falling arc then disables the default
# arc and every register behind the gate goes untimed. We read a run-time copy of each SEQ
# view without that condition.
set liberty_copies $reports/liberty
file mkdir $liberty_copies
foreach vt $vt_list {
  set flavor [string map {VT ""} $vt]
  dict for {group release} $releases {
    set liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release
    if {$group eq "SEQ"} {
      set input [open $liberty]
      set text [read $input]
      close $input
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended == 0} { error "flat_timing: no ICG arc condition found in $liberty" }
      set liberty $liberty_copies/[file tail $liberty]
      set output [open $liberty w]
      puts -nonewline $output $text
      close $output
    }
    read_liberty $liberty
  }
}

# SRAMs of both levels
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Netlists
read_verilog $bank_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes fcu} message]} {
  error "flat_timing: link failed: $message"
}

foreach bank $bank_instances {
  set instance [get_cells -quiet $bank]
  if {$instance eq "" || [get_property $instance ref_name] ne "fcu_bank" || ![get_property $instance is_hierarchical]} {
    error "flat_timing: link failed: $bank is not an instance of the fcu_bank netlist"
  }
}
set bank_cells {}
foreach bank $bank_instances {
  lappend bank_cells [llength [get_cells -quiet $bank/*]]
}
set leaf_count [sta::network_leaf_instance_count]
puts "flat_timing: $leaf_count leaf instances, banks [join $bank_cells { }]"

# Parasitics
read_spef $top_spef
foreach bank $bank_instances {
  read_spef -path $bank $bank_spef
}

# Annotation
# A driver without parasitics is accepted only when it drives no load, as for the tree's
# dummy loads (clkload*) and unread SRAM outputs. Any other gap, and every net whose pins
# differ between netlist and SPEF, means the two files do not describe the same layout.
set annotation_file $reports/$tag.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [open $annotation_file]
set sections {}
set unconnected 0
set unannotated 0
set partial 0
while {[gets $annotation line] >= 0} {
  if {$line eq ""} continue
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    lappend sections full
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    lappend sections partial
    continue
  }
  if {![regexp {^( +)(\S+)$} $line -> indent name] || ![llength $sections]} {
    error "flat_timing: unexpected line in $annotation_file: $line"
  }
  if {[lindex $sections end] eq "partial"} {
    if {[string length $indent] == 1} { incr partial }
    continue
  }
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    set pin [expr {$port eq "" ? "" : [sta::get_port_pin $port]}]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} { error "flat_timing: annotation report names $name, which is not in the netlist" }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} { incr loads }
  }
  $connected finish
  if {$loads > 0} {
    puts "flat_timing: $name drives $loads pins without parasitics"
    incr unannotated
  } else {
    incr unconnected
  }
}
close $annotation
if {$sections ne {full partial}} { error "flat_timing: $annotation_file does not have both sections" }

# Constraints
# The SDC's port budgets source the sign-off helper, which takes the mean clock arrival
# at the registers only once the tree is marked as built.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/fcu.$mode.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Port reference registers
# In flat timing the mean clock arrival also counts the banks' registers, so the
# reference of the port budgets can differ from the one of the top's own sign-off.
set output [open $report a]
foreach clock {clk hclk} {
  puts $output [format "Mean arrival of %s %.1f ps" $clock [mean_clock_arrival $clock]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $output "Port budget reference $key"
}
puts $output ""
close $output

# Bank SRAM derates
# The top's constraints derate only the SRAM masters of its own netlist, so the bank's
# other two masters would carry the plain 5%. We give them the bank's typical-view 10%.
set bank_srams [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $bank_srams
set_timing_derate -late 1.10 -cell_delay $bank_srams
set_timing_derate -early 1.10 -cell_check $bank_srams
set_timing_derate -late 1.10 -cell_check $bank_srams

# Partition of a pin: the bank that holds it, or top
proc partition {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_bank\d)/} $name -> bank]} { return $bank }
  return top
}

# Clock arrival at the bank boundaries
# Flat, the banks' registers and the top's registers that face them are timed on one tree.
# We list the mean arrival of both sides for each bank, which the top's own check can only
# estimate from the banks' views.
if {$mode eq "func"} {
  lassign [::clock_arrival::measure clk] name register_pins means
  set lines {}
  foreach bank $bank_instances {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $bank/*] {
      if {[string match scan_* [get_property $pin lib_pin_name]] || [get_full_name $pin] eq "$bank/clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set facing {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
      if {![$pin is_top_level_port] && [partition $pin] eq "top"} {
        dict set facing [get_full_name [$pin instance]] 1
      }
    }
    set inside {}
    set outside {}
    dict for {pin corners} $register_pins {
      set arrival [expr {1e12 * [lindex [dict values $corners] 0]}]
      if {[partition $pin] eq $bank} {
        lappend inside $arrival
      } elseif {[dict exists $facing [get_full_name [$pin instance]]]} {
        lappend outside $arrival
      }
    }
    if {![llength $inside] || ![llength $outside]} {
      error "flat_timing: no registers on one side of $bank's boundary"
    }
    set inside_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    set outside_mean [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
    lappend lines [format "%-8s bank registers %5d mean %6.1f ps  facing registers %4d mean %6.1f ps  bank %+.1f ps" \
      $bank [llength $inside] $inside_mean [llength $outside] $outside_mean [expr {$inside_mean - $outside_mean}]]
  }
  set output [open $report a]
  puts $output "Clock arrival at the bank boundaries, $corner"
  puts $output [join $lines "\n"]
  puts $output ""
  close $output
  puts [join $lines "\n"]
}

# Worst paths
# A path crosses a boundary when its data pins, from the launch point on, lie in more than
# one partition. The clock tree always comes from the top, so its pins are left out. A
# path lists its pins from the endpoint back, and on through the launch clock.
set path_count 10
set crossing [dict create max 0 min 0]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  set lines {}
  foreach end $ends {
    set pins [[$end path] pins]
    set start [get_property $end startpoint]
    set index [lsearch -exact $pins $start]
    if {$index < 0} { error "flat_timing: startpoint [get_full_name $start] is not on its own path" }
    set partitions {}
    foreach pin [lrange $pins 0 $index] {
      set part [partition $pin]
      if {$part ni $partitions} { lappend partitions $part }
    }
    set crosses [expr {[llength $partitions] > 1}]
    if {$crosses} { dict incr crossing $side }
    lappend lines [format "%-4s %9.1f  %-7s %s -> %s (%s)" $side [get_property $end slack] \
      [expr {$crosses ? "crosses" : "inside"}] [get_full_name $start] \
      [get_full_name [get_property $end endpoint]] [join $partitions { to }]]
  }
  set output [open $report a]
  puts $output "Worst [expr {$side eq "max" ? "setup" : "hold"}] paths, $corner $mode"
  puts $output [join $lines "\n"]
  puts $output ""
  close $output
  puts [join $lines "\n"]
}

# Slack and TNS
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# Hold and setup inside each bank
set bank_worst [dict create]
foreach endpoint [sta::endpoints] {
  set part [partition $endpoint]
  if {$part eq "top"} continue
  foreach side {min max} {
    set slack [get_property $endpoint slack_$side]
    if {![string is double -strict $slack] || [string equal -nocase $slack INF]} continue
    set key $part,$side
    if {![dict exists $bank_worst $key] || $slack < [lindex [dict get $bank_worst $key] 0]} {
      dict set bank_worst $key [list $slack $endpoint]
    }
  }
}
set bank_lines {}
set bank_hold {}
foreach bank $bank_instances {
  foreach side {max min} {
    if {![dict exists $bank_worst $bank,$side]} { error "flat_timing: no timed endpoint inside $bank" }
  }
  lassign [dict get $bank_worst $bank,min] hold_slack hold_pin
  lassign [dict get $bank_worst $bank,max] setup_slack setup_pin
  lappend bank_hold [format %.1f $hold_slack]
  lappend bank_lines [format "%-8s setup %9.1f at %s  hold %7.1f at %s" $bank \
    $setup_slack [get_full_name $setup_pin] $hold_slack [get_full_name $hold_pin]]
}
puts [join $bank_lines "\n"]

# Path reports
set output [open $report a]
puts $output "Worst endpoints inside each bank, $corner $mode"
puts $output [join $bank_lines "\n"]
puts $output ""
close $output
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 1 >> $report
foreach bank $bank_instances {
  report_checks -path_delay min -to [lindex [dict get $bank_worst $bank,min] 1] \
    -format full_clock_expanded -fields $fields -digits 1 >> $report
}

# Slew, capacitance and fanout
set electrical_file $reports/$tag.electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_file
set violations [dict create slew 0 capacitance 0 fanout 0]
set section ""
set electrical [open $electrical_file]
while {[gets $electrical line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
  if {[string match "*(VIOLATED)*" $line]} {
    if {$section eq ""} { error "flat_timing: unexpected line in $electrical_file: $line" }
    dict incr violations $section
  }
}
close $electrical

# Unconstrained endpoints
set unconstrained_file $reports/$tag.unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set input [open $unconstrained_file]
set text [string trim [read $input] "\n"]
close $input
set lines [expr {$text eq "" ? {} : [split $text "\n"]}]
set unconstrained [llength [lsearch -all -regexp $lines {^ +\S+$}]]
set stated [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} [lindex $lines 0] -> count] ? $count : 0}]
if {$stated != $unconstrained || [llength $lines] > $unconstrained + ($unconstrained > 0)} {
  error "flat_timing: cannot read $unconstrained_file"
}

# Summary
set summary [format "flat_timing %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f\
 setup_failing %d hold_failing %d crossing_setup %d crossing_hold %d paths %d bank_hold %s\
 leaf_instances %d unannotated %d partial %d unconnected %d\
 slew %d cap %d fanout %d unconstrained %d" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $setup_failing $hold_failing \
  [dict get $crossing max] [dict get $crossing min] $path_count [join $bank_hold ,] \
  $leaf_count $unannotated $partial $unconnected \
  {*}[dict values $violations] $unconstrained]
set output [open $reports/$tag.summary w]
puts $output $summary
close $output
puts $summary
