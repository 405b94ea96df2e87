# Wire ends on gcell lines over a pin, shared by the routed repair and the ECO round

# The router cuts nets at its worker boxes, whose edges lie on gcell lines, and can store a
# planar piece that ends on such a line over the net's own pin. A later route whose worker
# box starts at that line reaches the pin through that end, finds none of the pin's access
# points inside the box and stops with DRT-1231, as on the SI pin of the top's
# held_index[0]_reg. The callers take the wires off these nets before they route.
proc pin_line_end_nets {block} {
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
            puts "pin_line_ends: [$net getName] ends on a gcell line at ($x, $y) on [$layer getName] over [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$net ni $found} {
              lappend found $net
            }
          }
        }
      }
    }
  }
  return $found
}

# Takes the wires off the nets that end on a gcell line over a pin, and returns their names
proc unroute_pin_line_ends {block} {
  set names {}
  foreach net [pin_line_end_nets $block] {
    lappend names [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  return $names
}

# After a route: the nets that end on a line over a pin are routed again, so that the saved
# level carries none into the next route. Returns the number left after the last pass.
proc route_pin_line_ends {label drc_report passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set names [unroute_pin_line_ends $block]
    puts "$label: [llength $names] nets end on a gcell line over a pin"
    if {![llength $names]} {
      return 0
    }
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
  }
  set left [llength [pin_line_end_nets $block]]
  puts "$label: $left nets end on a gcell line over a pin after $passes passes"
  return $left
}
