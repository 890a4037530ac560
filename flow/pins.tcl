# PIN SIDES

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 950 "No port matches $patterns."
  }
  return $names
}

# FFT stream on the middle half of the west edge
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set quarter [expr {[$die dy] / 4.0 / $dbu}]
set_io_pin_constraint -pin_names [port_names $block {s_axis_* fft_clk fft_rst_n}] \
  -region [format "left:%.3f-%.3f" [expr {$middle - $quarter}] [expr {$middle + $quarter}]]

# Estimates along the east edge
set_io_pin_constraint -pin_names [port_names $block {m_axis_*}] -region right:*

# NORTH AND SOUTH EDGES
# place_pins puts only vertical layers on these edges, so the M4 pins here are
# placed one by one, spread over the lane region on M5 tracks for via access.
# Each pin is 0.048 um wide (M4.W.5 asks 44 nm) and reaches into the die: a
# square pin on the edge leaves the router no legal via, because the via's
# enclosure would cross the die edge. Its depth is the M4 vertical width, which
# must be an odd multiple of the 24 nm minimum width (M4.W.3) and span an odd
# number of M4 tracks (M4.W.4). M4 tracks are 24 nm wide at a 48 nm pitch
# from 0.012 um, so every track edge lies on the 24 nm grid. The south edge is
# a track's lower edge: 0.216 um (9 x 24 nm) covers five whole tracks. The
# north edge, 265.68 um, is also a track's lower edge: 0.264 um (11 x 24 nm)
# starts on a track's upper edge and spans five tracks, so an M4 wire that
# joins a north pin on any track leaves odd multiples above and below it. At a
# south pin such a wire would leave an even part below it; the full-die
# metal check (flow/metal_rules.py) reads the routed result.
set pin_size 0.048
set m4_min_width 0.024
set south_depth [expr {9 * $m4_min_width}]
set north_depth [expr {11 * $m4_min_width}]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_first [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_first}]
lassign [lane_region $block] lane_west lane_east

proc place_edge_pins {names y depth} {
  upvar block block dbu dbu m5_first m5_first m5_pitch m5_pitch lane_west lane_west lane_east lane_east pin_size pin_size
  set span [expr {$lane_east - $lane_west}]
  set count [llength $names]
  set index 0
  foreach name $names {
    set x [expr {$lane_west + ($index + 0.5) * $span / $count}]
    set x [expr {$m5_first + round(($x - $m5_first) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $name -layer M4 -location [list [expr {double($x) / $dbu}] $y] \
      -pin_size [list $pin_size $depth]
    incr index
  }
}

set south [expr {[$die yMin] / double($dbu) + $south_depth / 2}]
set north [expr {[$die yMax] / double($dbu) - $north_depth / 2}]
place_edge_pins [port_names $block {core_clk core_rst_n}] $south $south_depth
place_edge_pins [port_names $block {scan_* test_mode}] $north $north_depth
