# The router's own checker after a route, and a route again of the nets it names
#
# The router's last pass can end with no violation while its checker, run on the finished
# level, still finds one: the first top of R16 ended its routed repair with 0 violations,
# and sign-off's routing check found an M2 corner spacing between two nets there, which
# drt::check_drc on the whole level found as well. We run that checker after the route,
# take the wires off every signal net that a marker names, route those nets again from
# their guides, and repeat until the checker finds nothing or the rounds are spent. The
# markers of the last check are left in the report, and the caller counts them.
#
# On the first routed top of R16 the checker found 130 markers on 50 nets, most of them on
# nets that sign-off's routing check passes, and after one route again 85 on 25 nets, the
# corner spacing gone. A check of the top takes about 3.5 minutes and a route of the named
# nets about 7 on 10 threads, so the flow asks for one round.

proc route_check_nets {block report {only {}}} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set report_in [open $report]
  set text [read $report_in]
  close $report_in
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
    if {[llength $only]} {
      set touched 0
      foreach name $names {
        if {$name in $only || [string map {\\ {}} $name] in [lmap net $only { string map {\\ {}} $net }]} {
          set touched 1
        }
      }
      if {!$touched} {
        continue
      }
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc route_check_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set report_in [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $report_in]]
  close $report_in
  return $markers
}

# Returns the number of markers that the last check found. With a list of nets (only),
# a marker is routed again only where it touches one of them, so that an ECO round leaves
# the markers that the base had where they are.
proc route_check_repair {label report rounds {only {}}} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    file delete $report
    drt::check_drc -output_file $report -marker_name route_check_$round
    set markers [route_check_markers $report]
    set nets [route_check_nets $block $report $only]
    puts "$label: the router's checker finds $markers markers on [llength $nets] nets"
    if {!$markers || $round > $rounds} {
      return $markers
    }
    if {![llength $nets]} {
      puts "$label: no marker names a signal net, so nothing is routed again"
      return $markers
    }
    foreach net $nets {
      puts "$label: [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    unroute_pin_line_ends $block
    file delete $report.route
    detailed_route -output_drc $report.route -verbose 1
  }
}
