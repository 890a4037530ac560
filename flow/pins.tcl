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
# Each pin reaches 0.288 um into the die: a square pin on the edge leaves the
# router no legal via, because the via's enclosure would cross the die edge.
set pin_size 0.048
set pin_depth 0.288
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_first [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_first}]
lassign [lane_region $block] lane_west lane_east

proc place_edge_pins {names y} {
  upvar block block dbu dbu m5_first m5_first m5_pitch m5_pitch lane_west lane_west lane_east lane_east pin_size pin_size \
    pin_depth pin_depth
  set span [expr {$lane_east - $lane_west}]
  set count [llength $names]
  set index 0
  foreach name $names {
    set x [expr {$lane_west + ($index + 0.5) * $span / $count}]
    set x [expr {$m5_first + round(($x - $m5_first) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $name -layer M4 -location [list [expr {double($x) / $dbu}] $y] \
      -pin_size [list $pin_size $pin_depth]
    incr index
  }
}

set south [expr {[$die yMin] / double($dbu) + $pin_depth / 2}]
set north [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]
place_edge_pins [port_names $block {core_clk core_rst_n}] $south
place_edge_pins [port_names $block {scan_* test_mode}] $north
