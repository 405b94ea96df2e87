# Timing of the paths that a fix made, at one corner, on its final database

set corner $::env(FIX_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $::env(VT_LIST) {
  set flavor [string map {VT ""} $vt]
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
  read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}
read_db $::env(FIX_DB)
read_spef $::env(FIX_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Paths
# FIX_PATHS is a Tcl file of path_slack calls, one for each path that the fix made, which
# may test $delay for a path that has only one check. Setup is checked at SS and hold at FF.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set failures 0
set checked 0
proc path_slack {label args} {
  incr ::checked
  set paths [find_timing_paths {*}$args -path_delay $::delay]
  if {![llength $paths]} {
    puts "FAIL $::corner $label: no path"
    incr ::failures
    return
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
  if {$slack < 0} {
    incr ::failures
  }
  puts [format "%s %s %-4s %-34s %8.1f ps  from %s" $verdict $::corner $::delay $label $slack \
    [get_full_name [get_property $path startpoint]]]
}

source $::env(FIX_PATHS)
if {!$checked} {
  puts "FAIL $corner: $::env(FIX_PATHS) lists no path"
  exit 1
}
if {$failures} {
  exit 1
}
