# Wire ends on gcell lines over a pin, shared by the base route, the routed repair and the ECO round

# The router cuts nets at its worker boxes, whose edges lie on gcell lines, and can store a
# planar piece that ends on such a line over the net's own pin. A later route whose worker
# box starts at that line reaches the pin through that end, finds none of the pin's access
# points inside the box and stops with DRT-1231, as on the SI pin of the top's
# held_index[0]_reg. The callers take the wires off these nets before they route.

# Ends as {layer x y instance/pin}, by net name
proc pin_line_ends {block} {
  set grid [$block getGCellGrid]
  set lines_x {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y {}
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }

  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }

    # Truncated ends of planar pieces, as {layer x y}
    set ends {}
    set layer ""
    set last {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set point [concat [$decoder getPoint] -1]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {[llength $last]} {
          lassign $last x1 y1 extension1
          lassign $point x2 y2 extension2
          if {$y1 == $y2 && $x1 != $x2} {
            set on_line [list [dict exists $lines_x $x1] [dict exists $lines_x $x2]]
          } elseif {$x1 == $x2 && $y1 != $y2} {
            set on_line [list [dict exists $lines_y $y1] [dict exists $lines_y $y2]]
          } else {
            set on_line {0 0}
          }
          if {$extension1 == 0 && [lindex $on_line 0]} {
            lappend ends [list $layer $x1 $y1]
          }
          if {$extension2 == 0 && [lindex $on_line 1]} {
            lappend ends [list $layer $x2 $y2]
          }
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        if {$layer eq [$via getBottomLayer]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set last [concat [lrange $last 0 1] -1]
      }
    }

    # Ends on a pin shape of the net, on the pin's layer
    foreach end $ends {
      lassign $end layer x y
      foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
          lassign $shape pin_layer rect
          if {$pin_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            puts "pin_line_ends: [$net getName] ends on a gcell line at ($x, $y) on [$layer getName] over $pin"
            dict lappend found [$net getName] [list [$layer getName] $x $y $pin]
          }
        }
      }
    }
  }
  return $found
}

# Ends of the nets that this session took the wires off, by net name
set ::pin_line_ends_taken {}

# Takes the wires off the nets that end on a gcell line over a pin, and returns their names
proc unroute_pin_line_ends {block {ends ""}} {
  if {$ends eq ""} {
    set ends [pin_line_ends $block]
  }
  dict for {name net_ends} $ends {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set ::pin_line_ends_taken $name [lsort -unique $net_ends]
  }
  return [dict keys $ends]
}

# After a route: the nets that end on a line over a pin are routed again, so that the saved
# level carries none into the next route. Returns the number left after the last pass.
#
# Each pass is a whole detailed_route, 15 to 25 minutes on the bank however few the nets.
# A net that comes back exactly where it ended before its last route comes back there again,
# so the passes stop once every net left has done so. On the bank that is the scan enable of
# evict_coverage[2]_reg, whose M2 pin bar ends 5 nm past a gcell line: the router reaches it
# along the bar, and every route cuts that run on the line. The saved level keeps such ends,
# and every later route takes their wires off before it routes.
proc route_pin_line_ends {label drc_report passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [pin_line_ends $block]
    puts "$label: [dict size $ends] nets end on a gcell line over a pin"
    if {![dict size $ends]} {
      return 0
    }

    set moved 0
    dict for {name net_ends} $ends {
      if {![dict exists $::pin_line_ends_taken $name] || [dict get $::pin_line_ends_taken $name] ne [lsort -unique $net_ends]} {
        incr moved
      }
    }
    if {!$moved} {
      puts "$label: every one ends where it did before its last route, so no pass is run"
      return [dict size $ends]
    }

    unroute_pin_line_ends $block $ends
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
  }
  set left [dict size [pin_line_ends $block]]
  puts "$label: $left nets end on a gcell line over a pin after $passes passes"
  return $left
}
