# MACRO COLUMNS

# Columns from west to east, each with its macros (north one first) and
# orientation. Logic regions lie between them and take the width that is left,
# in proportion to the units they hold (70, 24, 73 and 14 um in the frozen
# core). Estimate column A abuts pilot column E, and C abuts B.
set ::macro_columns {
  {pilot_w    fakeram_256x128  {u_pilot0 u_pilot1}       MY}
  {pilot_e    fakeram_256x128  {u_pilot2 u_pilot3}       R0}
  {estimate_a fakeram7_256x256 {u_estimate0 u_estimate1} MY}
  {estimate_b fakeram7_256x256 {u_estimate2 u_estimate3} R0}
  {estimate_c fakeram7_256x256 {u_estimate4 u_estimate5} MY}
}
set ::logic_ahead {70.0 24.0 0.0 73.0 0.0}   ;# logic width west of each column
set ::logic_east 14.0
set ::coefficient_macro {fakeram7_128x64 u_coef R0}

proc to_dbu {block microns} {
  return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

# Macro instances of a master whose name starts with the given unit instance
proc find_macro {block master_name unit} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name
        && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 930 "Expected one $master_name under $unit, found [llength $found]."
  }
  return [lindex $found 0]
}

# Column x positions in DBU: a list of {name x width} and the lane region
proc column_layout {block} {
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]

  set macro_width 0
  set widths {}
  foreach column $::macro_columns {
    set master [$db findMaster [lindex $column 1]]
    if {$master eq "NULL"} {
      utl::error FLW 931 "Macro master [lindex $column 1] not loaded."
    }
    set width [expr {int(ceil(double([$master getWidth]) / $step)) * $step}]
    lappend widths $width
    incr macro_width $width
  }
  set plan_logic [expr {[tcl::mathop::+ {*}$::logic_ahead] + $::logic_east}]
  set free [expr {[$core dx] - $macro_width}]
  if {$free <= 0} {
    utl::error FLW 932 "The core is narrower than the macro columns."
  }
  set scale [expr {double($free) / [to_dbu $block $plan_logic]}]

  set layout {}
  set x [$core xMin]
  foreach column $::macro_columns width $widths ahead $::logic_ahead {
    set x [expr {$x + int(round($scale * [to_dbu $block $ahead] / $step)) * $step}]
    lappend layout [list [lindex $column 0] $x $width]
    set x [expr {$x + $width}]
  }
  return $layout
}

# The lane region lies between estimate columns A and B
proc lane_region {block} {
  set layout [column_layout $block]
  set west [lindex $layout 2]
  set east [lindex $layout 3]
  return [list [expr {[lindex $west 1] + [lindex $west 2]}] [lindex $east 1]]
}
