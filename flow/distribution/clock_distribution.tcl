# MACRO KEEP-OUTS
# Macro boxes grown by the keep-out distance, and merged where they overlap,
# so that a point pushed out of one box never lands in its neighbour.
proc distribution_keepouts {keep} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $keep}] [expr {[$box yMin] / double($dbu) - $keep}] \
      [expr {[$box xMax] / double($dbu) + $keep}] [expr {[$box yMax] / double($dbu) + $keep}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      set joined 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] x0 y0 x1 y1
        lassign $box a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# The nearest point to x y outside every keep-out and inside the core
proc distribution_allowed {point keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin 1.0
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] / double($dbu) + $margin), [$core xMax] / double($dbu) - $margin)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + $margin), [$core yMax] / double($dbu) - $margin)}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves {}
      if {$x0 > [$core xMin] / double($dbu) + $margin} {
        lappend moves [expr {$x - $x0}] x $x0
      }
      if {$x1 < [$core xMax] / double($dbu) - $margin} {
        lappend moves [expr {$x1 - $x}] x $x1
      }
      if {$y0 > [$core yMin] / double($dbu) + $margin} {
        lappend moves [expr {$y - $y0}] y $y0
      }
      if {$y1 < [$core yMax] / double($dbu) - $margin} {
        lappend moves [expr {$y1 - $y}] y $y1
      }
      lassign [lsort -real -stride 3 -index 0 $moves] distance axis edge
      set $axis $edge
    }
  }
  return [list $x $y]
}

proc distribution_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# TAP GROUPS
# The sinks are cut in two at the median of alternate axes, x first, down to
# 2^depth groups. Returns a binary tree of nested lists: a leaf is
# {tap points}, a node is {node left right}.
proc distribution_split {points depth axis} {
  if {$depth == 0 || [llength $points] < 2} {
    return [list tap $points]
  }
  set sorted [lsort -real -index $axis $points]
  set cut [expr {[llength $sorted] / 2}]
  set next [expr {1 - $axis}]
  return [list node [distribution_split [lrange $sorted 0 [expr {$cut - 1}]] [expr {$depth - 1}] $next] \
    [distribution_split [lrange $sorted $cut end] [expr {$depth - 1}] $next]]
}

# The point on a shortest path between a and b that lies equally far from
# both, x first or y first, whichever lies outside the keep-outs; else the
# allowed point nearest the x-first midpoint.
proc distribution_midpoint {a b keepouts} {
  lassign $a ax ay
  lassign $b bx by
  set half [expr {[distribution_distance $a $b] / 2.0}]
  set candidates {}
  foreach order {xy yx} {
    if {$order eq "xy"} {
      set along_x [expr {min($half, abs($bx - $ax))}]
      set along_y [expr {$half - $along_x}]
    } else {
      set along_y [expr {min($half, abs($by - $ay))}]
      set along_x [expr {$half - $along_y}]
    }
    lappend candidates [list [expr {$ax + ($bx > $ax ? $along_x : -$along_x)}] [expr {$ay + ($by > $ay ? $along_y : -$along_y)}]]
  }
  foreach candidate $candidates {
    if {[distribution_distance [distribution_allowed $candidate $keepouts] $candidate] < 1e-6} {
      return $candidate
    }
  }
  return [distribution_allowed [lindex $candidates 0] $keepouts]
}

# LEAVES
# Half perimeter of the points' bounding box
proc distribution_span {points} {
  if {[llength $points] == 0} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of at most size points within span um of half perimeter, cut across
# the longer side
proc distribution_leaves {points size span} {
  if {[llength $points] == 0} {
    return {}
  }
  set leaves {}
  foreach part [tree_split $points [expr {int(ceil([llength $points] / double($size)))}]] {
    if {[llength $part] <= 1 || [distribution_span $part] <= $span} {
      lappend leaves $part
    } else {
      foreach half [tree_split $part 2] {
        lappend leaves {*}[distribution_leaves $half $size $span]
      }
    }
  }
  return $leaves
}
