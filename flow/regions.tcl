# UNIT REGIONS
# Each root-gated clock domain has a region along the data flow, so that its
# registers stay compact and its subtree shallow. The global placer's own
# regions are fences whose free area it misjudges (it subtracts every fixed
# cell of the core from each region, so the regions' densities turn negative
# and their overflow never falls). Instead, each unit's cells start global
# placement spread over its region, and the placer runs without its initial
# quadratic placement (GLOBAL_PLACEMENT_ARGS), so the units keep their order
# while the later stages place cells freely. The writer, the egress with its
# read multiplexer and the cells of the top start at the core centre and find
# their place near the estimate banks and the east edge.

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [to_dbu $block $::env(MACRO_HALO_UM)]
set layout [column_layout $block]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc column_edges {layout name} {
  foreach column $layout {
    lassign $column column_name x width
    if {$column_name eq $name} {
      return [list $x [expr {$x + $width}]]
    }
  }
  utl::error FLW 976 "No macro column $name."
}

lassign [column_edges $layout pilot_w] pilot_w_west pilot_w_east
lassign [column_edges $layout pilot_e] pilot_e_west pilot_e_east
lassign [column_edges $layout estimate_a] estimate_a_west estimate_a_east
lassign [column_edges $layout estimate_b] estimate_b_west estimate_b_east
set west_east [expr {$pilot_w_west - $halo}]
set channel_west [expr {$pilot_w_east + $halo}]
set channel_east [expr {$pilot_e_west - $halo}]
set lane_west [expr {$estimate_a_east + $halo}]
set lane_east [expr {$estimate_b_west - $halo}]

# Mid-height band between the north and south macros of a column
set north_pilot [find_macro $block fakeram_256x128 u_pilot0]
set south_pilot [find_macro $block fakeram_256x128 u_pilot1]
set band_north [expr {[[$north_pilot getBBox] yMin] - $halo}]
set band_south [expr {[[$south_pilot getBBox] yMax] + $halo}]

# Rows along the estimate banks' pin edges stay out of the lane regions, for
# the writer, the egress read multiplexer and the SRAM input cells.
set pin_lane [to_dbu $block 4.0]
set ingress_width [to_dbu $block 34.0]
set ingress_half [to_dbu $block 32.5]
set sequencer_half [to_dbu $block 15.0]

# name, instance name prefixes, boxes (DBU)
set regions [list \
  [list ingress {u_ingress_fifo/ u_packet_parser/} [list \
    [list [$core xMin] [expr {$middle - $ingress_half}] [expr {[$core xMin] + $ingress_width}] [expr {$middle + $ingress_half}]]]] \
  [list detector {u_port_detector/ u_detector_gate/} [list \
    [list [$core xMin] [expr {$middle + $ingress_half}] $west_east [$core yMax]] \
    [list [$core xMin] [$core yMin] $west_east [expr {$middle - $ingress_half}]] \
    [list [expr {[$core xMin] + $ingress_width}] [expr {$middle - $ingress_half}] $west_east [expr {$middle + $ingress_half}]] \
    [list $west_east $band_south $channel_west $band_north]]] \
  [list delay_spread {u_delay_spread/} [list \
    [list [expr {[$core xMin] + $ingress_width}] [expr {$middle - $ingress_half}] $west_east [expr {$middle + $ingress_half}]]]] \
  [list despreader {u_despreader/ u_despreader_gate/} [list \
    [list $channel_west [$core yMin] $channel_east [$core yMax]]]] \
  [list sequencer {u_lane_sequencer/ u_sequencer_gate/} [list \
    [list $channel_east $band_south $lane_west $band_north] \
    [list [expr {$lane_west + $pin_lane}] [expr {$middle - $sequencer_half}] \
      [expr {$lane_east - $pin_lane}] [expr {$middle + $sequencer_half}]]]] \
  [list lane0 [list {g_lane\[0\].}] [list \
    [list [expr {$lane_west + $pin_lane}] [expr {$middle + $sequencer_half}] [expr {$lane_east - $pin_lane}] [$core yMax]]]] \
  [list lane1 [list {g_lane\[1\].}] [list \
    [list [expr {$lane_west + $pin_lane}] [$core yMin] [expr {$lane_east - $pin_lane}] [expr {$middle - $sequencer_half}]]]]]

# START POSITIONS
# A fixed seed keeps the start, and so the placement, the same from run to run.
expr {srand(1)}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set starts {}
foreach entry $regions {
  lassign $entry name prefixes boxes
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / 1e6}]
  }
  lappend starts [list $name $prefixes $boxes $area]
}

proc start_point {boxes area} {
  set pick [expr {rand() * $area}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set pick [expr {$pick - double($x1 - $x0) * ($y1 - $y0) / 1e6}]
    if {$pick <= 0} {
      break
    }
  }
  return [list [expr {$x0 + rand() * ($x1 - $x0)}] [expr {$y0 + rand() * ($y1 - $y0)}]]
}

set cells [dict create]
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set inst_name [$inst getName]
  foreach entry $starts {
    lassign $entry name prefixes boxes area
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        lassign [start_point $boxes $area] x y
        set x [expr {int($x - [$master getWidth] / 2) / $site_width * $site_width}]
        set y [expr {int($y - [$master getHeight] / 2) / $row_height * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict incr cells $name
        dict incr cell_area $name [expr {[$master getWidth] * [$master getHeight]}]
        break
      }
    }
  }
}

foreach entry $starts {
  lassign $entry name prefixes boxes area
  if {![dict exists $cells $name]} {
    utl::error FLW 977 "Region $name holds no cell."
  }
  set used [expr {[dict get $cell_area $name] / 1e6}]
  utl::info FLW 978 [format "Region %s: %d cells start in it, %.0f um2 of cells in %.0f um2 (%.0f%%)." $name \
    [dict get $cells $name] $used $area [expr {100.0 * $used / $area}]]
}
