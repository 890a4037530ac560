# CORE CLOCK TREE
# clk_core is built here rather than by the builder. One strong buffer at the
# pin drives an unrepeated feed to the root of an equal-length distribution,
# which has buffers at its branch points only and ends on unbuffered taps.
# Each root gate is cloned at every tap whose group holds enough of its
# registers, and below each copy there are exactly two buffer levels. The
# ungated registers get a buffer in place of a copy, and each SRAM an
# ungated pair that matches its unit's copy and first level.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_tree.tcl]
source [file join $flow_dir clock_distribution.tcl]
set pin_master BUFx24_ASAP7_75t_SL
set branch_master BUFx24_ASAP7_75t_SL
set copy_master ICGx8DC_ASAP7_75t_SL
set ungated_master BUFx16f_ASAP7_75t_SL
set level_master BUFx24_ASAP7_75t_SL
set leaf_master BUFx16f_ASAP7_75t_SL
set leaf_gate_master ICGx5_ASAP7_75t_SL
set sram_first_master BUFx16f_ASAP7_75t_SL
set sram_second_master BUFx12f_ASAP7_75t_SL
set tap_depth $::env(CLOCK_TAP_DEPTH)
set keepouts [distribution_keepouts $::env(CLOCK_TAP_KEEPOUT)]
set leaf_size $::env(CLOCK_LEAF_SIZE)
set leaf_span $::env(CLOCK_LEAF_SPAN_UM)
set leaves_per_level $::env(CLOCK_LEAVES_PER_LEVEL)
set levels_per_copy $::env(CLOCK_LEVELS_PER_COPY)
set leaves_per_gate $::env(CLOCK_LEAVES_PER_GATE)
set copy_minimum $::env(CLOCK_COPY_MIN_REGISTERS)
set copy_pull $::env(CLOCK_COPY_PULL)

proc branch_key {name} {
  regsub -all {[^A-Za-z0-9]+} [string map {_gate/u_cell ""} $name] _ key
  return [string trim $key _]
}

# SINKS BY DOMAIN
# Points are {x y domain kind item}. A leaf gate is one point at its
# registers' centroid.
set points {}
set domain_gates [dict create]
dict for {name gate} $roots {
  set key [branch_key $name]
  dict set domain_gates $key $gate
  foreach iterm [gate_registers $gate] {
    lappend points [list {*}[tree_center $iterm] $key register $iterm]
  }
}
foreach iterm $ungated {
  lappend points [list {*}[tree_center $iterm] ungated register $iterm]
}
set leaf_gate_registers [dict create]
foreach gate $leaf_gates {
  set registers [gate_registers $gate]
  dict set leaf_gate_registers [$gate getName] $registers
  set centre [tree_centroid [lmap iterm $registers {tree_center $iterm}]]
  lappend points [list {*}$centre ungated gate $gate]
}

# TAPS
# The sinks are cut at the median of alternate axes into 2^depth groups, and
# each tap lies at its group's centroid, out of the macro keep-outs. Every
# branch point lies halfway along a shortest path between its two children.
set tree [distribution_split $points $tap_depth 0]
set taps {}
proc collect_taps {tree keepouts} {
  if {[lindex $tree 0] eq "tap"} {
    set centre [tree_centroid [lindex $tree 1]]
    set point [distribution_allowed $centre $keepouts]
    lappend ::distribution_taps [list $point [lindex $tree 1]]
    return [list tap [expr {[llength $::distribution_taps] - 1}] $point]
  }
  set left [collect_taps [lindex $tree 1] $keepouts]
  set right [collect_taps [lindex $tree 2] $keepouts]
  set point [distribution_midpoint [lindex $left end] [lindex $right end] $keepouts]
  return [list node $left $right $point]
}
set ::distribution_taps {}
set layout [collect_taps $tree $keepouts]

# pin buffer and feed
set pin_box [[$block findBTerm core_clk] getBBox]
set dbu [$block getDbUnitsPerMicron]
set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
set pin_cell [tree_buffer $pin_master clk_core_pin $port_net {*}$pin_point]
utl::info FLW 984 [format "core_clk: pin buffer at (%.1f, %.1f), feed of %.1f um to the root at (%.1f, %.1f)." \
  {*}$pin_point [distribution_distance $pin_point [lindex $layout end]] {*}[lindex $layout end]]

# Branch buffers, level 1 at the root. Each branch point has one buffer for
# each of its two legs, both on the net that reaches the point, so that a
# buffer drives one leg: the root's two 102 um legs took 65.7 ps behind one
# BUFx24 in cts-14d. Returns the tap nets by tap index.
proc build_branches {node source level} {
  if {[lindex $node 0] eq "tap"} {
    return [list [lindex $node 1] $source]
  }
  lassign $node kind left right point
  set taps {}
  foreach child [list $left $right] {
    set number [llength [lsearch -all -glob $::distribution_branches "clk_core_branch_${level}_*"]]
    set name "clk_core_branch_${level}_$number"
    lappend ::distribution_branches $name
    set cell [tree_buffer $::distribution_branch_master $name $source {*}$point]
    utl::info FLW 985 [format "core_clk: %s at (%.1f, %.1f), a leg of %.1f um." $name {*}$point \
      [distribution_distance $point [lindex $child end]]]
    lappend taps {*}[build_branches $child [tree_output $cell] [expr {$level + 1}]]
  }
  return $taps
}
set ::distribution_branches {}
set ::distribution_branch_master $branch_master
set tap_nets [dict create {*}[build_branches $layout [tree_output $pin_cell] 1]]

# DOMAINS AT THE TAPS
# A domain gets a copy at a tap whose group holds at least copy_minimum of
# its registers, or at the tap that holds most of them when none does. Its
# registers in other groups move to the nearest tap with a copy.
set counts [dict create]
set tap_index 0
foreach tap $::distribution_taps {
  foreach point [lindex $tap 1] {
    dict incr counts "[lindex $point 2],$tap_index"
  }
  incr tap_index
}
set copy_taps [dict create]
foreach key [lsort -unique [lmap point $points {lindex $point 2}]] {
  set best -1
  set best_count 0
  for {set index 0} {$index < [llength $::distribution_taps]} {incr index} {
    set count [expr {[dict exists $counts "$key,$index"] ? [dict get $counts "$key,$index"] : 0}]
    if {$count >= $copy_minimum} {
      dict lappend copy_taps $key $index
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
  }
  if {![dict exists $copy_taps $key]} {
    dict set copy_taps $key [list $best]
  }
}
set groups [dict create]
set tap_index 0
foreach tap $::distribution_taps {
  foreach point [lindex $tap 1] {
    set key [lindex $point 2]
    set target $tap_index
    if {$tap_index ni [dict get $copy_taps $key]} {
      set nearest 1e9
      foreach index [dict get $copy_taps $key] {
        set distance [distribution_distance [lrange $point 0 1] [lindex $::distribution_taps $index 0]]
        if {$distance < $nearest} {
          set nearest $distance
          set target $index
        }
      }
    }
    dict lappend groups "$key,$target" $point
  }
  incr tap_index
}

# COPIES AND LEVELS
# Every (domain, tap) gets its leaves (at most leaf_size registers within
# leaf_span um of half perimeter), first-level buffers of at most
# leaves_per_level leaves, and copies of at most levels_per_copy first-level
# buffers, all copies at the tap. A leaf gate stands in for a leaf, or for a
# first-level buffer, as strong as a copy, when its registers exceed a leaf.
set copy_numbers [dict create]
set level_number 0
set used_original [dict create]
dict for {group members} $groups {
  lassign [split $group ,] key tap_index
  set tap_point [lindex $::distribution_taps $tap_index 0]
  set tap_net [dict get $tap_nets $tap_index]
  set registers {}
  set entries {}
  set wide_gates {}
  foreach point $members {
    lassign $point x y domain kind item
    if {$kind eq "register"} {
      lappend registers [list $x $y $item]
    } else {
      set gate_registers [dict get $leaf_gate_registers [$item getName]]
      set gate_points [lmap iterm $gate_registers {list {*}[tree_center $iterm] $iterm}]
      if {[llength $gate_registers] <= $leaf_size && [distribution_span $gate_points] <= $leaf_span} {
        lappend entries [list $x $y gate $item $gate_points]
      } else {
        # A gate whose registers exceed a leaf is cloned, one copy for every
        # leaves_per_gate leaves, all on its own enable.
        set gate_leaves [distribution_leaves $gate_points $leaf_size $leaf_span]
        set parts [tree_split [lmap leaf $gate_leaves {list {*}[tree_centroid $leaf] $leaf}] \
          [expr {int(ceil([llength $gate_leaves] / double($leaves_per_gate)))}]]
        set index 0
        foreach part $parts {
          lassign [tree_centroid $part] part_x part_y
          lappend wide_gates [list $part_x $part_y $item $index [lmap entry $part {lindex $entry 2}]]
          incr index
        }
      }
    }
  }
  foreach leaf [distribution_leaves $registers $leaf_size $leaf_span] {
    lappend entries [list {*}[tree_centroid $leaf] leaf "" $leaf]
  }
  set level_count [expr {int(ceil([llength $entries] / double($leaves_per_level))) + [llength $wide_gates]}]
  set copy_count [expr {max(1, int(ceil($level_count / double($levels_per_copy))))}]
  set level_groups [tree_split $entries [expr {max(1, $level_count - [llength $wide_gates])}]]
  if {[llength $entries] == 0} {
    set level_groups {}
  }
  set copy_groups [tree_split [concat \
    [lmap part $level_groups {list {*}[tree_centroid $part] level $part}] \
    [lmap wide $wide_gates {list [lindex $wide 0] [lindex $wide 1] wide $wide}]] $copy_count]
  foreach copy_group $copy_groups {
    dict incr copy_numbers $key
    set number [expr {[dict get $copy_numbers $key] - 1}]
    # Copies sit part of the way from the tap towards their loads, so that
    # the cells of one tap do not share one stretch of supply rail.
    lassign [tree_centroid $copy_group] group_x group_y
    lassign $tap_point tap_x tap_y
    set copy_point [distribution_allowed [list [expr {$tap_x + $copy_pull * ($group_x - $tap_x)}] \
      [expr {$tap_y + $copy_pull * ($group_y - $tap_y)}]] $keepouts]
    if {$key eq "ungated"} {
      set copy [tree_buffer $ungated_master "clk_core_copy_${key}_$number" $tap_net {*}$copy_point]
      set copy_output [tree_output $copy]
    } else {
      set gate [dict get $domain_gates $key]
      if {![dict exists $used_original $key]} {
        set copy $gate
        $copy swapMaster [[ord::get_db] findMaster $copy_master]
        dict set used_original $key 1
      } else {
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster $copy_master] "clk_core_copy_${key}_$number"]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
      }
      tree_place $copy {*}$copy_point
      [$copy findITerm CLK] connect $tap_net
      set copy_output [odb::dbNet_create $block "clk_core_copy_${key}_${number}_net"]
      $copy_output setSigType CLOCK
      if {[[$copy findITerm GCLK] getNet] ne "NULL"} {
        set old [[$copy findITerm GCLK] getNet]
        [$copy findITerm GCLK] disconnect
        if {[llength [$old getITerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
      [$copy findITerm GCLK] connect $copy_output
    }
    set levels_built 0
    set leaves_built 0
    foreach entry $copy_group {
      lassign $entry x y kind part
      if {$kind eq "wide"} {
        lassign $part gate_x gate_y original index gate_leaves
        if {$index == 0} {
          set gate $original
          $gate swapMaster [[ord::get_db] findMaster $copy_master]
          set gate_net [[$gate findITerm GCLK] getNet]
        } else {
          regsub -all {[^A-Za-z0-9]+} [$original getName] _ gate_key
          set gate [odb::dbInst_create $block [[ord::get_db] findMaster $copy_master] "clk_core_copy_${gate_key}_$index"]
          foreach pin {ENA SE} {
            [$gate findITerm $pin] connect [[$original findITerm $pin] getNet]
          }
          set gate_net [odb::dbNet_create $block "clk_core_copy_${gate_key}_${index}_net"]
          $gate_net setSigType CLOCK
          [$gate findITerm GCLK] connect $gate_net
        }
        tree_place $gate $gate_x $gate_y
        [$gate findITerm CLK] connect $copy_output
        foreach leaf $gate_leaves {
          set cell [tree_buffer $leaf_master "clk_core_${key}_l2_$level_number" $gate_net {*}[tree_centroid $leaf]]
          incr level_number
          foreach register $leaf {
            [lindex $register 2] connect [tree_output $cell]
          }
          incr leaves_built
        }
        incr levels_built
        continue
      }
      set level_cell [tree_buffer $level_master "clk_core_${key}_l1_$level_number" $copy_output {*}[tree_centroid $part]]
      incr level_number
      incr levels_built
      foreach leaf_entry $part {
        lassign $leaf_entry leaf_x leaf_y leaf_kind leaf_gate leaf_points
        if {$leaf_kind eq "gate"} {
          $leaf_gate swapMaster [[ord::get_db] findMaster $leaf_gate_master]
          tree_place $leaf_gate $leaf_x $leaf_y
          [$leaf_gate findITerm CLK] connect [tree_output $level_cell]
        } else {
          set cell [tree_buffer $leaf_master "clk_core_${key}_l2_$level_number" [tree_output $level_cell] $leaf_x $leaf_y]
          incr level_number
          foreach register $leaf_points {
            [lindex $register 2] connect [tree_output $cell]
          }
        }
        incr leaves_built
      }
    }
    utl::info FLW 1030 [format "core_clk: copy %d of %s from tap %d at (%.1f, %.1f), %d first-level buffers, %d leaves." \
      $number $key $tap_index {*}$copy_point $levels_built $leaves_built]
  }
}
dict for {key gate} $domain_gates {
  if {![dict exists $used_original $key]} {
    utl::error FLW 1031 "Root gate [$gate getName] got no copy."
  }
}

# SRAM BRANCHES
# Each SRAM hangs on the tap nearest its clock pin by a pair of buffers, the
# first at the tap and the second at the pin. Delay cells at the head of the
# pair set its lead later.
set owners [dict create]
foreach point $points {
  if {[lindex $point 3] eq "register"} {
    dict set owners [lindex $point 4] [lindex $point 2]
  }
}
foreach inst $macros {
  set votes [dict create]
  foreach iterm [tree_driving_registers $inst] {
    dict incr votes [expr {[dict exists $owners $iterm] ? [dict get $owners $iterm] : "ungated"}]
  }
  set owner [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set pin_point [tree_center [$inst findITerm clk]]
  set nearest 1e9
  for {set index 0} {$index < [llength $::distribution_taps]} {incr index} {
    set distance [distribution_distance $pin_point [lindex $::distribution_taps $index 0]]
    if {$distance < $nearest} {
      set nearest $distance
      set tap_index $index
    }
  }
  set key "sram_[branch_key [$inst getName]]"
  set first [tree_buffer $sram_first_master "clk_core_line_${key}_0" [dict get $tap_nets $tap_index] \
    {*}[lindex $::distribution_taps $tap_index 0]]
  set second [tree_buffer $sram_second_master "clk_core_line_${key}_1" [tree_output $first] {*}$pin_point]
  [$inst findITerm clk] connect [tree_output $second]
  utl::info FLW 1032 [format "core_clk: %s (registers of %s) from tap %d, %.1f um away." \
    [$inst getName] $owner $tap_index $nearest]
}
