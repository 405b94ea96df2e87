# The router's checker on the spliced database, and the markers that touch the fix's nets
#
# The start already has the checker's markers at its tile edges (98 on R17's top), so the
# fix is held only to markers that name one of its own nets. Those must be none.

source $::env(FLOW_DIR)/scripts/route_check.tcl
read_db $::env(FIX_DB)
set block [ord::get_db_block]
set report $::env(FIX_REPORT)

set fix_nets {}
set listing [open $::env(FIX_NETS)]
foreach name [split [read $listing] "\n"] {
  if {$name ne ""} {
    lappend fix_nets $name
  }
}
close $listing

file delete $report
drt::check_drc -output_file $report -marker_name fix_check
set markers [route_check_markers $report]
set touching [route_check_nets $block $report $fix_nets]
set names [lmap net $touching { $net getName }]
puts "fix_route_check: $markers markers in all, [llength $touching] nets on markers that touch the fix's nets ($names)"
if {![file exists $report]} {
  puts "fix_route_check: FAIL the checker wrote no report"
  exit 1
}
if {[llength $touching]} {
  puts "fix_route_check: FAIL markers touch the fix's nets"
  exit 1
}
puts "fix_route_check: pass no marker touches the fix's nets"
