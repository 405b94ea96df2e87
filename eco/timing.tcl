# Timing of a routed level or of the flat design at one corner and mode, by path class

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set sdc $::env(ECO_SDC)
set reports $::env(ECO_REPORTS)
if {$corner ni {SS FF}} { error "eco_timing: ECO_CORNER must be SS or FF, not '$corner'" }
if {$mode ni {func shift}} { error "eco_timing: ECO_MODE must be func or shift, not '$mode'" }
file mkdir $reports
set tag timing_${corner}_$mode
set report $reports/$tag.rpt
close [open $report w]

# Kit views at this corner
# Shift mode holds SE of every clock gate at 1, and the kit's ICG then passes no rising edge
# in OpenSTA, so every register behind a gate goes untimed. We read a run-time copy of each
# SEQ view without the condition on its falling arc, as the flat timing does.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT RVT SLVT"}]
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set flat [info exists ::env(ECO_TOP_NETLIST)]
if {$flat} {
  suppress_msg 1212
} else {
  source $platform_dir/liberty_suppressions.tcl
}
set liberty_copies $reports/liberty_$corner
file mkdir $liberty_copies
foreach vt $vt_list {
  set flavor [string map {VT ""} $vt]
  dict for {group release} $releases {
    set liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release
    if {$group eq "SEQ"} {
      set input [open $liberty]
      set text [read $input]
      close $input
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
        error "eco_timing: no ICG arc condition found in $liberty"
      }
      set liberty $liberty_copies/[file tail $liberty]
      set output [open $liberty w]
      puts -nonewline $output $text
      close $output
    }
    read_liberty $liberty
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Design
# A level comes as its routed database with its own SPEF, in openroad. The flat design
# comes as both final netlists, with the bank's SPEF read once for each copy, in sta,
# since openroad links a hierarchy flat.
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
if {$flat} {
  read_verilog $::env(ECO_BANK_NETLIST)
  read_verilog $::env(ECO_TOP_NETLIST)
  link_design -no_black_boxes fcu
  read_spef $::env(ECO_TOP_SPEF)
  foreach bank $bank_instances {
    read_spef -path $bank $::env(ECO_BANK_SPEF)
  }
  set design "flat fcu ($::env(ECO_TOP_NETLIST), $::env(ECO_BANK_NETLIST))"
} else {
  if {[info exists ::env(ECO_BLOCK_LIB)]} {
    read_liberty $::env(ECO_BLOCK_LIB)
  }
  read_db $::env(ECO_DB)
  read_spef $::env(ECO_SPEF)
  set design $::env(ECO_DB)
}
puts "eco_timing: $design, $corner $mode, $sdc"

# Constraints
# The port budgets take the mean clock arrival only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$flat} {
  # The top's SDC derates only its own SRAM masters, so the bank's other two get the
  # typical-view 10% here.
  set bank_srams [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
  set_timing_derate -early 0.90 -cell_delay $bank_srams
  set_timing_derate -late 1.10 -cell_delay $bank_srams
  set_timing_derate -early 1.10 -cell_check $bank_srams
  set_timing_derate -late 1.10 -cell_check $bank_srams
}

# Path classes
# A class is the group of the startpoint and the group of the endpoint: a port bus, an SRAM,
# or the registers of one module (registers at a level's own top by their base name).
proc pin_group {pin} {
  set name [get_full_name $pin]
  regsub -all {u_bank\d/} $name {u_bank*/} name
  if {[string first / $name] < 0} {
    regsub {\[\d+\]$} $name {[*]} name
    return "port $name"
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set cell [get_cells -quiet [string map {u_bank* u_bank0} $instance]]
  if {$cell ne "" && [string match fake* [get_property $cell ref_name]]} {
    regsub -all {\[\d+\]} $instance {[*]} instance
    return "SRAM $instance"
  }
  set scope ""
  regexp {^(.*/)([^/]*)$} $instance -> scope instance
  if {[regexp {^_\d+_$} $instance]} {
    return "${scope}unnamed registers"
  }
  if {[string first . $instance] > 0} {
    return "$scope[lindex [split $instance .] 0]"
  }
  regsub -all {\[\d+\]} $instance {} instance
  regsub {_reg$} $instance {} instance
  return "$scope$instance"
}

# Distance in um between two pins of the database, or -1 for the flat design
proc span {from to} {
  if {$::flat} {
    return -1
  }
  set centers {}
  foreach pin [list $from $to] {
    if {[string first / [get_full_name $pin]] < 0} {
      set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    } else {
      set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    lappend centers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $centers x0 y0 x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_slvt {cell} {
  return [string match *_SL [get_property $cell ref_name]]
}

set output [open $report a]
puts $output "Design $design\nCorner $corner, mode $mode, constraints $sdc\n"
close $output

set window [expr {[info exists ::env(ECO_WINDOW)] ? $::env(ECO_WINDOW) : 0}]
set summary [list corner $corner mode $mode]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  lappend summary ${check}_wns [format %.1f $wns] ${check}_tns [format %.1f $tns] ${check}_failing $failing

  # Endpoints under the window, worst path each
  # The window (ECO_WINDOW, ps) also lists the classes that pass with little slack, since a
  # round that fixes one class can push its neighbours under zero.
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
  set classes [dict create]
  set touched [dict create]
  foreach end $ends {
    set path [$end path]
    set pins [$path pins]
    set start [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    set index [lsearch -exact $pins $start]
    if {$index < 0} { error "eco_timing: startpoint [get_full_name $start] is not on its own path" }
    set class "[pin_group $start] -> [pin_group $endpoint]"
    set slack [get_property $end slack]

    # Cells between the launch and capture points, those an ECO can resize, swap or buffer
    set path_cells {}
    foreach pin [lrange $pins 1 [expr {$index - 1}]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set cell_name [get_full_name $cell]
      if {$cell_name ni $path_cells} { lappend path_cells $cell_name }
      dict set touched $cell_name [is_slvt $cell]
    }

    # The ends come sorted by slack, so the first of a class is its worst.
    if {![dict exists $classes $class]} {
      # A path end gives its figures in seconds. The skew is the launch clock's arrival less
      # the capture clock's, after pessimism removal, and the data delay counts from the
      # register's output or the port's input delay.
      set launch [expr {[[$path start_path] arrival] * 1e12}]
      dict set classes $class [dict create endpoints 0 failing 0 tns 0.0 worst $slack worst_endpoint $endpoint \
        depth [llength $path_cells] cells {} skew [expr {[$end clk_skew] * 1e12}] span [span $start $endpoint] \
        data [expr {[$end data_arrival_time] * 1e12 - $launch}]]
    }
    dict with classes $class {
      incr endpoints
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
    }
    set class_cells [dict get $classes $class cells]
    foreach cell_name $path_cells {
      if {$cell_name ni $class_cells} { lappend class_cells $cell_name }
    }
    dict set classes $class cells $class_cells
  }

  # Class table
  set lines {}
  lappend lines [format "%-62s %8s %7s %7s %9s %6s %5s %7s %7s %6s" "$check, slack under $window ps (start -> end)" \
    "WNS" failing window "TNS" cells depth skew data span]
  set order {}
  dict for {class entry} $classes {
    lappend order [list [dict get $entry worst] $class]
  }
  foreach pair [lsort -real -index 0 $order] {
    set class [lindex $pair 1]
    set entry [dict get $classes $class]
    lappend lines [format "%-62s %8.1f %7d %7d %9.1f %6d %5d %7.1f %7.1f %6.1f" $class \
      [dict get $entry worst] [dict get $entry failing] [dict get $entry endpoints] [dict get $entry tns] \
      [llength [dict get $entry cells]] [dict get $entry depth] [dict get $entry skew] \
      [dict get $entry data] [dict get $entry span]]
  }
  set slvt 0
  dict for {cell_name flag} $touched { incr slvt $flag }
  lappend lines [format "%s: %d failing endpoints, WNS %.1f ps, TNS %.1f ps; %d endpoints under %s ps, %d cells on their worst paths (%d SLVT)" \
    $check $failing $wns $tns [llength $ends] $window [dict size $touched] $slvt]

  set output [open $report a]
  puts $output [join $lines "\n"]
  puts $output ""
  close $output
  puts [join $lines "\n"]
  lappend summary ${check}_cells [dict size $touched]

  set cell_list [open $reports/${tag}_${check}_cells.txt w]
  puts $cell_list [join [lsort [dict keys $touched]] "\n"]
  close $cell_list

  # Worst path of each class, the five worst classes
  # A report drops the path ends found before it, so only their endpoints are kept.
  set count 0
  foreach class [dict keys $classes] {
    set endpoint [dict get $classes $class worst_endpoint]
    report_checks -path_delay $side -to $endpoint -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
    if {[incr count] == 5} break
  }
}

# Port paths
# Worst setup slack from the inputs and to the outputs, which the budgets at 40% and 50% of
# the period bind.
foreach {key option ports} [list input_setup -from [all_inputs -no_clocks] output_setup -to [all_outputs]] {
  set ends [find_timing_paths -path_delay max $option $ports -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "INF"}]
  lappend summary ${key}_wns [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}]
  report_checks -path_delay max $option $ports -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
}

# Totals over every endpoint
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

set output [open $reports/$tag.summary w]
puts $output "eco_timing $summary"
close $output
puts "eco_timing $summary"
