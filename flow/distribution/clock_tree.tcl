# CLOCK TREE CELLS
# Distances are in um. New cells are placed at their centre point, out of the
# macros and their halos, and legalized later.

proc tree_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc tree_center {iterm} {
  set box [$iterm getBBox]
  set dbu [tree_dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc tree_place {inst x y} {
  set block [ord::get_db_block]
  set dbu [tree_dbu]
  set halo [expr {$::env(MACRO_HALO_UM) * $dbu}]
  set core [$block getCoreArea]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set x [expr {min(max($x, [$core xMin] + $halo), [$core xMax] - $halo)}]
  set y [expr {min(max($y, [$core yMin] + $halo), [$core yMax] - $halo)}]
  if {![info exists ::tree_macros]} {
    set ::tree_macros {}
    foreach candidate [$block getInsts] {
      if {[[$candidate getMaster] isBlock]} {
        lappend ::tree_macros $candidate
      }
    }
  }
  foreach macro $::tree_macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [expr {$x - $left}] x $left [expr {$right - $x}] x $right \
        [expr {$y - $bottom}] y $bottom [expr {$top - $y}] y $top]
      lassign [lsort -real -stride 3 -index 0 $moves] distance axis edge
      set $axis $edge
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer at x y whose input is on source (a net, or "" for none yet)
proc tree_buffer {master_name name source x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "No master $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  if {$source ne ""} {
    [$inst findITerm A] connect $source
  }
  [$inst findITerm Y] connect $net
  tree_place $inst $x $y
  return $inst
}

proc tree_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# Repeaters from one point towards another, x first, at most spacing apart;
# the first is at the start point and the last drives the end point.
# Returns the cells.
proc tree_line {master name source x0 y0 x1 y1 spacing} {
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($distance / $spacing)))}]
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$distance * $index / double($count)}]
    set along_x [expr {min($along, abs($x1 - $x0))}]
    set along_y [expr {$along - $along_x}]
    set x [expr {$x0 + ($x1 > $x0 ? $along_x : -$along_x)}]
    set y [expr {$y0 + ($y1 > $y0 ? $along_y : -$along_y)}]
    set inst [tree_buffer $master "${name}_$index" $source $x $y]
    set source [tree_output $inst]
    lappend cells $inst
  }
  return $cells
}

# Splits {x y item} points into count groups of nearly equal size, cutting
# across the longer side of their bounding box each time.
proc tree_split {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [tree_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc tree_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Buffer levels from source down to the sink pins, split top-down: each
# level divides its group into as many parts as leave an even split over the
# levels below, so that every path has exactly levels buffers and the leaves
# drive at most leaf_size sinks. Returns the cells by level, the top first.
proc tree_levels {source sinks levels leaf_size leaf_master master name} {
  set points {}
  foreach iterm $sinks {
    lappend points [list {*}[tree_center $iterm] $iterm]
  }
  set cells_by_level {}
  for {set level 1} {$level <= $levels} {incr level} {
    lappend cells_by_level {}
  }
  set groups [list [list $source $points]]
  set number 0
  for {set level 1} {$level <= $levels} {incr level} {
    set remaining [expr {$levels - $level + 1}]
    set cell_master [expr {$level == $levels ? $leaf_master : $master}]
    set next {}
    foreach entry $groups {
      lassign $entry group_source group_points
      set leaves [expr {max(1, int(ceil([llength $group_points] / double($leaf_size))))}]
      set count [expr {max(1, int(ceil(pow($leaves, 1.0 / $remaining) - 1e-9)))}]
      foreach part [tree_split $group_points $count] {
        lassign [tree_centroid $part] x y
        set inst [tree_buffer $cell_master "${name}_l${level}_$number" $group_source $x $y]
        incr number
        lset cells_by_level [expr {$level - 1}] end+1 $inst
        if {$level == $levels} {
          foreach point $part {
            [lindex $point 2] connect [tree_output $inst]
          }
        } else {
          lappend next [list [tree_output $inst] $part]
        }
      }
    }
    set groups $next
  }
  return $cells_by_level
}

# Clock pins below a net through buffers, and the buffers passed
proc tree_loads {net} {
  set loads {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match "BUF*" $master_name]} {
        set output [[$inst findITerm Y] getNet]
        lappend buffers $inst
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match "INV*" $master_name]} {
        utl::error FLW 981 "Inverter [$inst getName] on clock net [$current getName]."
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

proc tree_remove_buffers {buffers} {
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}

# BRANCHES OF THE CORE CLOCK
# Every root (a root gate, the ungated registers) hangs on its own line of
# repeaters from the hub, and every SRAM on a line from the end of one of
# those, named clk_core_line_KEY_N. An SRAM's delay cells
# (clk_core_delay_KEY_N) go in front of its line.

proc tree_keys {} {
  set keys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_core_line_(.+)_0$} [$inst getName] -> key]} {
      lappend keys $key
    }
  }
  return [lsort $keys]
}

proc tree_head {key} {
  set block [ord::get_db_block]
  set head [$block findInst "clk_core_line_${key}_0"]
  set hub [[$head findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$hub getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "clk_core_delay_${key}_*" [$driver getName]]} {
      return [list $head $hub]
    }
    set head $driver
    set hub [[$head findITerm A] getNet]
  }
}

proc tree_delay_cells {key} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clk_core_delay_${key}_*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc tree_add_delay {key master count} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    lassign [tree_head $key] head hub
    set number 0
    while {[$block findInst "clk_core_delay_${key}_$number"] ne "NULL"} {
      incr number
    }
    lassign [tree_center [$head findITerm A]] x y
    set cell [tree_buffer $master "clk_core_delay_${key}_$number" $hub $x $y]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [tree_output $cell]
  }
}

proc tree_remove_delay {key count} {
  for {set index 0} {$index < $count} {incr index} {
    lassign [tree_head $key] head hub
    if {![string match "clk_core_delay_*" [$head getName]]} {
      return
    }
    set output [tree_output $head]
    set loads [$output getITerms]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $hub
      }
    }
    [$head findITerm A] disconnect
    [$head findITerm Y] disconnect
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
  }
}

# Sink pins under a branch: registers and SRAMs below its line
proc tree_branch_sinks {key} {
  set block [ord::get_db_block]
  set net [tree_output [$block findInst "clk_core_line_${key}_0"]]
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[clock_sink $iterm]} {
        lappend sinks $iterm
        continue
      }
      set output [clock_stage_output $iterm]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $sinks
}

# Registers whose outputs reach the inputs of an instance through
# combinational cells only, as flow/report_clocks.tcl finds them
proc tree_driving_registers {inst} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![clock_sink $iterm]
        && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getId]] || $depth > 64} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isBlock]} {
        continue
      }
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin ne "NULL" && [clock_sink $clock_pin]} {
        dict set found $clock_pin 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
          lappend queue [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}

proc tree_arrival {iterm} {
  set value [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc tree_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrivals (ps) by branch: the mean of the registers below each
# register branch, and for each SRAM its clock and the mean of the registers
# that drive its inputs. Returns {register_means sram_figures}.
proc tree_measure {} {
  set arrivals [dict create]
  set branch_sinks [dict create]
  foreach key [tree_keys] {
    set sinks [tree_branch_sinks $key]
    dict set branch_sinks $key $sinks
    foreach iterm $sinks {
      dict set arrivals $iterm [tree_arrival $iterm]
    }
  }
  set means [dict create]
  set srams [dict create]
  dict for {key sinks} $branch_sinks {
    if {[string match "sram_*" $key]} {
      set sram [[lindex $sinks 0] getInst]
      if {![info exists ::tree_sram_drivers] || ![dict exists $::tree_sram_drivers $key]} {
        dict set ::tree_sram_drivers $key [tree_driving_registers $sram]
      }
      set values {}
      foreach iterm [dict get $::tree_sram_drivers $key] {
        if {![dict exists $arrivals $iterm]} {
          dict set arrivals $iterm [tree_arrival $iterm]
        }
        if {[dict get $arrivals $iterm] ne ""} {
          lappend values [dict get $arrivals $iterm]
        }
      }
      if {[llength $values] == 0} {
        utl::error FLW 1034 "No register that drives [$sram getName] has a clock arrival."
      }
      dict set srams $key [list [dict get $arrivals [lindex $sinks 0]] [tree_mean $values] [llength $values]]
    } else {
      set values {}
      foreach iterm $sinks {
        if {![[[$iterm getInst] getMaster] isBlock] && [dict get $arrivals $iterm] ne ""} {
          lappend values [dict get $arrivals $iterm]
        }
      }
      dict set means $key [tree_mean $values]
    }
  }
  return [list $means $srams]
}

# The net below which the branches are balanced: the pin buffer's output
proc tree_hub {} {
  set pin_cell [[ord::get_db_block] findInst clk_core_pin]
  if {$pin_cell ne "NULL"} {
    return [tree_output $pin_cell]
  }
  set last ""
  set highest -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_core_feed_(\d+)$} [$inst getName] -> number] && $number > $highest} {
      set highest $number
      set last $inst
    }
  }
  return [tree_output $last]
}

# One round of SRAM leads: each SRAM is brought to lead its registers by
# the target with delay cells at the head of its line. Returns the number of
# SRAMs changed.
proc tree_sram_round {round lead_target lead_window step master} {
  lassign [tree_measure] means srams
  set changed 0
  dict for {key figures} $srams {
    lassign $figures arrival mean count
    set lead [expr {$mean - $arrival}]
    set cells [llength [tree_delay_cells $key]]
    set change 0
    if {abs($lead - $lead_target) > $lead_window} {
      set change [expr {int(round(($lead - $lead_target) / $step))}]
      set change [expr {min(max($change, -$cells), $::env(SRAM_CLOCK_DELAY_MAX) - $cells)}]
    }
    utl::info FLW 988 [format "SRAM round %d: %s clock at %.1f ps, %.1f ps ahead of its %d registers, %d delay cells%s." \
      $round $key $arrival $lead $count $cells [expr {$change != 0 ? ", [expr {$change > 0 ? "+" : ""}]$change" : ""}]]
    if {$change > 0} {
      tree_add_delay $key $master $change
      incr changed
    } elseif {$change < 0} {
      tree_remove_delay $key [expr {-$change}]
      incr changed
    }
  }
  return $changed
}

# Register branch means and SRAM leads, logged
proc tree_report {label} {
  lassign [tree_measure] means srams
  dict for {key mean} $means {
    utl::info FLW 959 [format "%s: %s registers at %.1f ps." $label $key $mean]
  }
  dict for {key figures} $srams {
    lassign $figures arrival mean count
    utl::info FLW 948 [format "%s: %s clock %.1f ps ahead of its %d registers with %d delay cells." $label $key \
      [expr {$mean - $arrival}] $count [llength [tree_delay_cells $key]]]
  }
}

# SUBTREE PADDING
# Below the hub, the children of every core clock net are brought to the
# latest register arrival of their latest sibling by delay cells in front of
# them (clk_core_pad_N). Flops and SRAM lines are never padded, and the SRAMs
# are left out of the arrivals.

# Sum, count and latest of register arrivals below a net, and the same for every
# tree cell input on the way, into the dict named by stats_name
proc tree_subtree {net stats_name} {
  upvar 1 $stats_name stats
  set sum 0.0
  set count 0
  set latest ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[clock_sink $iterm]} {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set arrival [tree_arrival $iterm]
        if {$arrival ne ""} {
          set sum [expr {$sum + $arrival}]
          incr count
          set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        }
      }
      continue
    }
    set output [clock_stage_output $iterm]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [tree_subtree [$output getNet] stats] child_sum child_count child_latest
    dict set stats $iterm [list $child_sum $child_count $child_latest]
    set sum [expr {$sum + $child_sum}]
    incr count $child_count
    if {$child_latest ne ""} {
      set latest [expr {$latest eq "" ? $child_latest : max($latest, $child_latest)}]
    }
  }
  return [list $sum $count $latest]
}

# Pad cells in front of an input, nearest the input first
proc tree_pads {iterm} {
  set pads {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match "clk_core_pad_*" [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc tree_set_pads {iterm count master} {
  set block [ord::get_db_block]
  set pads [tree_pads $iterm]
  while {[llength $pads] > $count} {
    set pad [lindex $pads 0]
    set pads [lrange $pads 1 end]
    set input [[$pad findITerm A] getNet]
    set output [tree_output $pad]
    $iterm disconnect
    [$pad findITerm A] disconnect
    [$pad findITerm Y] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    $iterm connect $input
  }
  while {[llength $pads] < $count} {
    set net [$iterm getNet]
    lassign [tree_center $iterm] x y
    set pad [tree_buffer $master "clk_core_pad_$::tree_pad_number" $net $x $y]
    incr ::tree_pad_number
    $iterm disconnect
    $iterm connect [tree_output $pad]
    set pads [linsert $pads 0 $pad]
  }
}

# One padding pass from the hub net. A child more than the window off the
# latest of its unpadded siblings gets pads for the difference. Returns the number of inputs changed.
proc tree_pad_round {hub step window master} {
  if {![info exists ::tree_pad_number]} {
    set ::tree_pad_number 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^clk_core_pad_(\d+)$} [$inst getName] -> number]} {
        set ::tree_pad_number [expr {max($::tree_pad_number, $number + 1)}]
      }
    }
  }
  set stats [dict create]
  tree_subtree $hub stats
  # siblings: the tree inputs on the same net, past any pads
  set groups [dict create]
  dict for {iterm figures} $stats {
    lassign $figures sum count latest
    set name [[$iterm getInst] getName]
    if {$count == 0 || [string match "clk_core_pad_*" $name] || [string match "clk_core_line_sram_*" $name]} {
      continue
    }
    set pads [tree_pads $iterm]
    set net [expr {[llength $pads] > 0 ? [[[lindex $pads end] findITerm A] getNet] : [$iterm getNet]}]
    # A pad's delay is measured where the child has pads, since it depends
    # on the load it drives: a BUFx2 took 33 to 36 ps at SS where 15 ps was
    # assumed.
    # A child keeps the pad delay last measured on it, so that it does not
    # gain a pad on the guessed step and lose it again on the measured one.
    set pad_delay 0.0
    set key [$iterm getName]
    set pad_step [expr {[info exists ::tree_pad_steps] && [dict exists $::tree_pad_steps $key] ?
      [dict get $::tree_pad_steps $key] : $step}]
    if {[llength $pads] > 0} {
      set head [tree_arrival [[lindex $pads end] findITerm A]]
      set tail [tree_arrival $iterm]
      if {$head ne "" && $tail ne "" && $tail > $head} {
        set pad_delay [expr {$tail - $head}]
        set pad_step [expr {$pad_delay / [llength $pads]}]
        dict set ::tree_pad_steps $key $pad_step
      }
    }
    dict lappend groups [$net getId] [list $iterm [expr {$latest - $pad_delay}] [llength $pads] $pad_step]
  }
  # Each child is padded towards the latest register of its latest sibling,
  # both taken without their own pads, in whole pads that never pass it, so
  # the latest path of every net stays free of pads and the insertion delay
  # does not grow. Rounding up instead put two or three pads on the latest
  # path (418.1 ps against about 340 ps without them).
  set changed 0
  dict for {net_id children} $groups {
    if {[llength $children] < 2} {
      continue
    }
    set target [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
    foreach child $children {
      lassign $child iterm natural pads pad_step
      set behind [expr {$target - $natural}]
      set wanted [expr {$behind > 0 ? int(floor($behind / $pad_step)) : 0}]
      if {abs(($wanted - $pads) * $pad_step) > $window && $wanted != $pads} {
        tree_set_pads $iterm $wanted $master
        incr changed
      }
    }
  }
  return $changed
}
