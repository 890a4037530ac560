# CORE AND DIE FROM UTILIZATION

# The core holds the cells and macros at the target utilization, and the die
# is a 1.2:1 rectangle around it. The core height is a multiple of both the
# row height and the M4 pitch, so that a macro flush with the north edge has
# its M4 pins on tracks, as one flush with the south edge does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
if {$site eq "NULL"} {
  utl::error FLW 910 "Site $::env(PLACE_SITE) not found."
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen with the netlist: FLOORPLAN_DIE_UM gives the die, and
# the utilization is reported against it. Without it the core is sized from
# the target utilization.
set margin $::env(CORE_MARGIN_UM)
set pitch [[[ord::get_db_tech] findLayer $::env(MACRO_PIN_LAYER)] getPitchY]
set row_dbu [$site getHeight]
set row_step 1
while {($row_step * $row_dbu) % $pitch != 0} {
  incr row_step
}
if {[info exists ::env(FLOORPLAN_DIE_UM)] && $::env(FLOORPLAN_DIE_UM) ne ""} {
  lassign $::env(FLOORPLAN_DIE_UM) die_width die_height
  set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
  set sites [expr {round(($die_width - 2.0 * $margin) / $site_width)}]
  if {$rows % $row_step != 0 || abs($rows * $row_height + 2.0 * $margin - $die_height) > 1e-6
      || abs($sites * $site_width + 2.0 * $margin - $die_width) > 1e-6} {
    utl::error FLW 913 "Frozen die $die_width x $die_height um is off the row, site or M4 grid."
  }
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
} else {
  set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
  set aspect $::env(DIE_ASPECT)
  set core_area [expr {($cell_area + $macro_area) / $utilization}]

  # (aspect * h - 2m) (h - 2m) = core area, solved for the die height h
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

  set rows [expr {$row_step * round(($die_height - 2.0 * $margin) / $row_height / $row_step)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round(($aspect * ($core_height + 2.0 * $margin) - 2.0 * $margin) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 911 [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::info FLW 912 "Die area $::env(DIE_AREA), core area $::env(CORE_AREA)."

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area_um2 $macro_area
