# CORE CLOCK TREE
# clk_core is built here rather than by the builder, which gave seven levels
# below the root gates and balanced the gated subtrees only coarsely. A
# buffer at the pin keeps the port's driver lightly loaded, and a line of
# repeaters runs to a hub. From the hub, each root (a root gate at the
# centroid of its registers, or a buffer for the ungated registers) gets its
# own line, and below a root gate every path has the same number of buffer
# levels. Each SRAM hangs on the end of one of those lines.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set hub_buffer BUFx24_ASAP7_75t_SL
set level_buffer BUFx16f_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL
set gate_master ICGx5_ASAP7_75t_SL
set trunk_spacing $::env(CLOCK_TRUNK_SPACING)
set leaf_size $::env(CLOCK_LEAF_SIZE)
set levels $::env(CLOCK_LEVELS)

proc sink_centroid {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [tree_center $iterm]
  }
  return [tree_centroid $points]
}

# pin and hub
set pin_box [[$block findBTerm core_clk] getBBox]
set dbu [$block getDbUnitsPerMicron]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_points [dict create]
dict for {name gate} $roots {
  set registers [gate_registers $gate]
  dict set root_registers $name $registers
  dict set root_points $name [sink_centroid $registers]
}
set ungated_all $ungated
foreach gate $leaf_gates {
  set registers [gate_registers $gate]
  dict set leaf_registers [$gate getName] $registers
  lappend ungated_all {*}$registers
}
dict set root_points ungated [sink_centroid $ungated_all]
set hub_y 0.0
dict for {name point} $root_points {
  set hub_y [expr {$hub_y + [lindex $point 1] / [dict size $root_points]}]
}
set hub_x $pin_x
set pin_cell [tree_buffer $trunk_buffer clk_core_pin $port_net $pin_x $pin_y]
set feed [tree_line $trunk_buffer clk_core_feed [tree_output $pin_cell] $pin_x $pin_y $hub_x $hub_y $trunk_spacing]
[lindex $feed end] swapMaster [[ord::get_db] findMaster $hub_buffer]
set hub [tree_output [lindex $feed end]]
utl::info FLW 984 [format "core_clk: pin buffer at (%.1f, %.1f), hub at (%.1f, %.1f) behind %d repeaters." \
  $pin_x $pin_y $hub_x $hub_y [llength $feed]]

proc branch_key {name} {
  regsub -all {[^A-Za-z0-9]+} [string map {_gate/u_cell ""} $name] _ key
  return [string trim $key _]
}

# root gates
dict for {name gate} $roots {
  set key [branch_key $name]
  lassign [dict get $root_points $name] x y
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  tree_place $gate $x $y
  set line [tree_line $trunk_buffer clk_core_line_$key $hub $hub_x $hub_y $x $y $trunk_spacing]
  [$gate findITerm CLK] connect [tree_output [lindex $line end]]
  dict set line_ends $name [list [tree_output [lindex $line end]] $x $y]
  set registers [dict get $root_registers $name]
  set cells [tree_levels [[$gate findITerm GCLK] getNet] $registers $levels $leaf_size \
    $leaf_buffer $level_buffer clk_core_$key]
  utl::info FLW 985 [format "core_clk: %s at (%.1f, %.1f), %d registers, %d repeaters, levels of %s buffers." \
    $name $x $y [llength $registers] [llength $line] [join [lmap cells_level $cells {llength $cells_level}] /]]
}

# Ungated registers and leaf gates. A leaf gate stands in for a second-level
# buffer: it hangs on the nearest first-level net, with two levels fewer
# below it.
lassign [dict get $root_points ungated] x y
set line [tree_line $trunk_buffer clk_core_line_ungated $hub $hub_x $hub_y $x $y $trunk_spacing]
set ungated_root [tree_buffer $level_buffer clk_core_ungated [tree_output [lindex $line end]] $x $y]
dict set line_ends ungated [list [tree_output [lindex $line end]] $x $y]
set cells [tree_levels [tree_output $ungated_root] $ungated $levels $leaf_size \
  $leaf_buffer $level_buffer clk_core_ungated]
foreach gate $leaf_gates {
  set registers [dict get $leaf_registers [$gate getName]]
  lassign [sink_centroid $registers] gate_x gate_y
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  tree_place $gate $gate_x $gate_y
  set nearest ""
  set best 1e9
  foreach cell [lindex $cells 0] {
    lassign [tree_center [$cell findITerm Y]] cell_x cell_y
    set distance [expr {abs($cell_x - $gate_x) + abs($cell_y - $gate_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $cell
    }
  }
  [$gate findITerm CLK] connect [tree_output $nearest]
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ gate_key
  tree_levels [[$gate findITerm GCLK] getNet] $registers [expr {max(1, $levels - 2)}] $leaf_size \
    $leaf_buffer $level_buffer clk_core_$gate_key
}
utl::info FLW 985 [format "core_clk: ungated root at (%.1f, %.1f), %d registers and %d leaf gates, %d repeaters." \
  $x $y [llength $ungated] [llength $leaf_gates] [llength $line]]

# SRAM branches. An SRAM hangs on the end of the line of the root whose
# registers drive most of its inputs, by a line of its own with one buffer at
# the clock pin. Delay cells at its head set its lead later.
set owners [dict create]
dict for {name registers} $root_registers {
  foreach iterm $registers {
    dict set owners $iterm $name
  }
}
foreach inst $macros {
  set votes [dict create]
  foreach iterm [tree_driving_registers $inst] {
    dict incr votes [expr {[dict exists $owners $iterm] ? [dict get $owners $iterm] : "ungated"}]
  }
  set owner [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  lassign [dict get $line_ends $owner] source source_x source_y
  set key "sram_[branch_key [$inst getName]]"
  lassign [tree_center [$inst findITerm clk]] x y
  set line [tree_line $trunk_buffer clk_core_line_$key $source $source_x $source_y $x $y $trunk_spacing]
  set cell [tree_buffer $level_buffer "${key}_clkbuf" [tree_output [lindex $line end]] $x $y]
  [$inst findITerm clk] connect [tree_output $cell]
  utl::info FLW 985 [format "core_clk: %s from the line of %s, %d repeaters." [$inst getName] $owner [llength $line]]
}
