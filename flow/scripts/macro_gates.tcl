# SRAM clock gates beside their macro pins

# Each SRAM clock pin is driven by its own clock gate (fcu_macro_clock_gate). The gate stands
# 3 um outside the macro, level with the pin, on the first free sites of the row there, and is
# fixed before placement, so the 25 fF pin hangs on a short wire. The placer then fits the
# enable logic around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {3 * $dbu}]
set reach [expr {10 * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc overlaps {x y width height} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
      return 1
    }
  }
  return 0
}

set gates 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      continue
    }

    # Side of the macro that carries the pin
    set master [$gate getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] + [$pin_box xMax] > [$macro_box xMin] + [$macro_box xMax]} {
      set start [expr {[$macro_box xMax] + $offset}]
      set step $site_width
    } else {
      set start [expr {[$macro_box xMin] - $offset - $width}]
      set step [expr {-$site_width}]
    }

    # First free sites outward from the macro, in the pin's row or the rows beside it
    set placed 0
    foreach row_shift {0 1 -1 2 -2} {
      set y [expr {$pin_y + $row_shift * $height}]
      for {set x $start} {abs($x - $start) <= $reach} {incr x $step} {
        set row [row_at $x $y $width]
        if {$row eq ""} {
          continue
        }
        set row_box [$row getBBox]
        set origin [$row_box xMin]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        set row_y [$row_box yMin]
        if {[overlaps $x $row_y $width $height]} {
          continue
        }
        $gate setOrient [$row getOrient]
        $gate setLocation $x $row_y
        $gate setPlacementStatus FIRM
        set placed 1
        break
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "macro_gates: no free site for [$gate getName] within 10 um of [$macro getName]/[[$iterm getMTerm] getName]"
    }
    incr gates
    set gate_box [$gate getBBox]
    set distance [expr {(abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) \
      + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $pin_y)) / double($dbu)}]
    puts [format "macro_gates: %s beside %s/%s, %.2f um" [$gate getName] [$macro getName] \
      [[$iterm getMTerm] getName] $distance]
  }
}
puts "macro_gates: $gates clock gates fixed beside their macro pins"
