# MACRO PLACEMENT

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [to_dbu $block $::env(MACRO_HALO_UM)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_pitch [[[ord::get_db_tech] findLayer $::env(MACRO_PIN_LAYER)] getPitchY]

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 940 [format "%s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $orient]
}

# COLUMNS
# One macro of each column is flush with the north core edge and one with the
# south. The core height keeps the north one's M4 pins on the same tracks as
# the south one's.
set placed {}
foreach column $::macro_columns position [column_layout $block] {
  lassign $column name master_name units orient
  lassign $position name x width
  lassign $units north_unit south_unit
  set north [find_macro $block $master_name $north_unit]
  set south [find_macro $block $master_name $south_unit]
  set height [[$north getMaster] getHeight]
  set north_y [expr {[$core yMax] - $height}]
  if {($north_y - [$core yMin]) % $pin_pitch != 0} {
    utl::error FLW 941 "$north_unit flush with the north edge would have its pins off the tracks."
  }
  place_macro_at $north $x $north_y $orient
  place_macro_at $south $x [$core yMin] $orient
  lappend placed $north $south
}

# COEFFICIENT SRAM
# Centred in the lane region, flush with the north edge
lassign $::coefficient_macro master_name unit orient
set coefficient [find_macro $block $master_name $unit]
set master [$coefficient getMaster]
lassign [lane_region $block] lane_west lane_east
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {(($lane_west + $lane_east - [$master getWidth]) / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
set y [expr {[$core yMax] - [$master getHeight]}]
place_macro_at $coefficient $x $y $orient
lappend placed $coefficient

# HALOS AND KEEP-OUTS
# Every macro gets a halo and a hard placement blockage over the macro and its
# halo, which global placement respects as well. The blockages also cover the
# slivers between back-to-back macros, where no row fits.
foreach inst $placed {
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
utl::info FLW 942 "Placed [llength $placed] macros with halos and keep-outs."

# PLACEMENT REGIONS
source [file join [file dirname [info script]] regions.tcl]
