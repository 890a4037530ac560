# CLOCK TRUNK GUIDES OUT OF THE M6 SUPPLY BANDS
#
# Each M6 supply group (flow/pdn_straps.tcl) takes four gaps between reserved
# tracks, about 1.1 um of every 6.4 um, and leaves single free tracks between
# its wires. The M5 to M6 supply vias on those wires take the free tracks
# beside them at every M5 strap, so a trunk wire that the global router puts
# on M6 in such a band cannot stay there: the detailed router drops it to M4
# for each strap it passes (route-11: 399 of the 512 um of trunk segments of
# 0.5 um or more on M4 lay within 0.4 um of an M6 supply wire). The global
# router does not see this, and a band closed to it for the whole global
# route sends clock segments down to M4 instead (1,402 um of M2 to M4 guides
# on 116 trunk nets, against 99 um on 9 nets without).
#
# trunk_guides_out_of_bands moves each trunk net's horizontal guide that
# lies in a band (an M6 guide, or an M2 or M4 guide away from the net's
# pins) to M6 in the nearest gcell row outside every band, and joins both of
# its ends to the old row by M5 and M7 guides; vertical M3 guides away from pins
# move to M5. Pin guides stay. Each changed net loses its wire, so that the
# detailed router routes it along its new guides. Returns the changed nets.

proc trunk_supply_bands {block layer_name} {
  set intervals {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend intervals [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  if {[llength $intervals] == 0} {
    utl::error FLW 1020 "No supply wires on $layer_name to find the supply bands from."
  }
  # Wires of one group stand two tracks apart; groups stand 6.4 um apart.
  set join [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
  # The free track beside a group's outer wire loses its vias too.
  set edge [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set bands {}
  foreach interval [lsort -integer -index 0 [lsort -unique $intervals]] {
    lassign $interval low high
    if {[llength $bands] > 0 && $low - [lindex $bands end 1] <= $join} {
      lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
    } else {
      lappend bands [list $low $high]
    }
  }
  set widened {}
  foreach band $bands {
    lassign $band low high
    lappend widened [list [expr {$low - $edge}] [expr {$high + $edge}]]
  }
  return $widened
}

proc trunk_guides_out_of_bands {block nets} {
  set tech [ord::get_db_tech]
  set bands [trunk_supply_bands $block M6]

  # Gcell rows and columns, from the grid that the guides follow
  set grid [$block getGCellGrid]
  set rows [$grid getGridY]
  set columns [$grid getGridX]
  set die [$block getDieArea]
  lappend rows [$die yMax]
  lappend columns [$die xMax]

  # A row is in a band when half its height or more lies in one.
  set blocked {}
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    set low [lindex $rows $i]
    set high [lindex $rows [expr {$i + 1}]]
    set in 0
    foreach band $bands {
      lassign $band band_low band_high
      set overlap [expr {min($high, $band_high) - max($low, $band_low)}]
      if {2 * $overlap >= $high - $low} {
        set in 1
        break
      }
    }
    lappend blocked $in
  }
  set row_count [expr {[llength $rows] - 1}]

  set changed {}
  set moved_length 0
  set moved_guides 0
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set new_guides {}
    set old_guides {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set name [$layer getName]
      set box [$guide getBox]
      if {$name ni {M2 M3 M4 M6}} {
        continue
      }
      set on_pin 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          set on_pin 1
        }
      }
      # A guide of one gcell on a pin is the pin's own stack.
      set single [expr {[lsearch -exact $columns [$box xMax]] - [lsearch -exact $columns [$box xMin]] <= 1
        && [lsearch -exact $rows [$box yMax]] - [lsearch -exact $rows [$box yMin]] <= 1}]
      if {$name ne "M6" && $on_pin && $single} {
        continue
      }
      set row [lsearch -exact $rows [$box yMin]]
      set row_end [lsearch -exact $rows [$box yMax]]
      if {$row < 0 || $row_end < 0} {
        utl::error FLW 1021 "Guide of [$net getName] on $name is off the gcell grid."
      }
      set column_low [lsearch -exact $columns [$box xMin]]
      set column_high [lsearch -exact $columns [$box xMax]]
      if {$name eq "M3"} {
        # Vertical and away from pins: the same box on M5, with a stack
        # from M3 to M5 at each end.
        lappend old_guides $guide
        lappend new_guides [list M5 M5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach end [list $row [expr {$row_end - 1}]] {
          foreach layer {M3 M4 M5} via {M4 M5 M6} {
            lappend new_guides [list $layer $via [$box xMin] [lindex $rows $end] [$box xMax] [lindex $rows [expr {$end + 1}]]]
          }
        }
        continue
      }
      # Horizontal guides are one row high.
      if {$row_end != $row + 1} {
        continue
      }
      if {$name eq "M6" && ![lindex $blocked $row]} {
        continue
      }
      set target -1
      for {set step 0} {$step < $row_count} {incr step} {
        foreach candidate [list [expr {$row - $step}] [expr {$row + $step}]] {
          if {$candidate >= 0 && $candidate < $row_count && ![lindex $blocked $candidate]} {
            set target $candidate
            break
          }
        }
        if {$target >= 0} {
          break
        }
      }
      set y0 [lindex $rows $target]
      set y1 [lindex $rows [expr {$target + 1}]]
      lappend old_guides $guide
      lappend new_guides [list M6 M6 [$box xMin] $y0 [$box xMax] $y1]
      set low [expr {min($row, $target)}]
      set high [expr {max($row, $target) + 1}]
      # Each end keeps a stack in the old row, from the guide's own layer
      # to M7, and M5 and M7 between the old row and the new one.
      set bottom [expr {$name eq "M6" ? 5 : [string index $name 1]}]
      foreach {x0 x1} [list [$box xMin] [lindex $columns [expr {$column_low + 1}]] \
                           [lindex $columns [expr {$column_high - 1}]] [$box xMax]] {
        for {set level $bottom} {$level <= 7} {incr level} {
          lappend new_guides [list M$level M[expr {min($level + 1, 7)}] $x0 [lindex $rows $row] $x1 [lindex $rows $row_end]]
        }
        lappend new_guides [list M5 M6 $x0 [lindex $rows $low] $x1 [lindex $rows $high]]
        lappend new_guides [list M7 M7 $x0 [lindex $rows $low] $x1 [lindex $rows $high]]
      }
      set moved_length [expr {$moved_length + [$box dx]}]
      incr moved_guides
    }
    if {[llength $old_guides] == 0} {
      continue
    }
    foreach guide $old_guides {
      odb::dbGuide_destroy $guide
    }
    foreach new [lsort -unique $new_guides] {
      lassign $new layer via_layer x0 y0 x1 y1
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net
  }
  set um [expr {double([$block getDbUnitsPerMicron])}]
  utl::info FLW 1022 [format "Trunk guides: %d guides (%.1f um) moved out of %d M6 supply bands, %d trunk nets to route again." \
    $moved_guides [expr {$moved_length / $um}] [llength $bands] [llength $changed]]
  return $changed
}
