# M6 AND M7 STRAP GROUPS

# Each gap between two reserved tracks carries VDD on its first free track
# and VSS on its third, which keeps different nets one free track apart and
# every cut far from the next. An M6 group spans four gaps and an M7 group
# eight, one group every 6.4 um. The M7 wires are the block's supply pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set group_pitch [expr {round(6.4 * $dbu)}]
set group_gaps {M6 4 M7 8}
set reserved_step 5
set cut_pitch [expr {round(0.072 * $dbu)}]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Track centres (DBU) for each net, across the core
proc group_tracks {layer gaps step pitch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  }
  set half [expr {[$layer getWidth] / 2}]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set gaps_per_group [expr {$pitch / ($step * $track_pitch)}]
  if {$gaps_per_group * $step * $track_pitch != $pitch} {
    utl::error FLW 960 "The group pitch is not a whole number of reserved-track periods on [$layer getName]."
  }
  set found {VDD {} VSS {}}
  set first [expr {int(ceil(double($low - [lindex $tracks 0]) / ($step * $track_pitch)))}]
  for {set gap $first} {($gap + 1) * $step < [llength $tracks]} {incr gap $gaps_per_group} {
    for {set offset 0} {$offset < $gaps} {incr offset} {
      foreach free {1 3} net {VDD VSS} {
        set centre [lindex $tracks [expr {($gap + $offset) * $step + $free}]]
        # The last group can run past the last track.
        if {$centre eq ""} {
          continue
        }
        if {$centre - $half >= $low && $centre + $half <= $high} {
          dict lappend found $net $centre
        }
      }
    }
  }
  return $found
}

set wires {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "No supply net $net_name."
  }
  dict set wires $net_name swire [odb::dbSWire_create $net ROUTED]
}

# WIRES
foreach {layer_name gaps} $group_gaps {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  dict for {net_name centres} [group_tracks $layer $gaps $reserved_step $group_pitch] {
    set swire [dict get $wires $net_name swire]
    foreach centre $centres {
      if {$layer_name eq "M6"} {
        odb::dbSBox_create $swire $layer [$core xMin] [expr {$centre - $half}] [$core xMax] [expr {$centre + $half}] STRIPE
      } else {
        odb::dbSBox_create $swire $layer [expr {$centre - $half}] [$core yMin] [expr {$centre + $half}] [$core yMax] STRIPE
      }
    }
    dict set wires $net_name $layer_name $centres
    utl::info FLW 962 "[llength $centres] $net_name wires on $layer_name."
  }
}

# VIAS
# The kit's via rules fit neither a minimum-width wire on a wide strap nor two
# crossing minimum-width wires, so each crossing gets the default vias: a row
# of single cuts across an M5 strap, and one cut where M6 meets M7.
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set cut_width [expr {round(0.024 * $dbu)}]
set pad_half [expr {round(0.027 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [dict get $wires $net_name swire]
  set rows [dict get $wires $net_name M6]
  set columns [dict get $wires $net_name M7]

  set straps {}
  foreach strap_wire [$net getSWires] {
    foreach box [$strap_wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] < [$box getDY]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set count 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set cuts [expr {(($x2 - $x1) - $cut_width) / $cut_pitch + 1}]
    set centre [expr {($x1 + $x2) / 2}]
    foreach y $rows {
      if {$y - $pad_half < $y1 || $y + $pad_half > $y2} {
        continue
      }
      for {set cut 0} {$cut < $cuts} {incr cut} {
        set x [expr {$centre + round(($cut - ($cuts - 1) / 2.0) * $cut_pitch)}]
        odb::dbSBox_create $swire $via56 $x $y STRIPE
        incr count
      }
    }
  }
  foreach y $rows {
    foreach x $columns {
      odb::dbSBox_create $swire $via67 $x $y STRIPE
      incr count
    }
  }
  utl::info FLW 963 "$count vias on $net_name over [llength $straps] M5 straps."
  if {[llength $straps] == 0} {
    utl::error FLW 964 "No M5 strap on $net_name to connect."
  }

  # PINS
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set layer [$tech findLayer M7]
  set half [expr {[$layer getWidth] / 2}]
  foreach x $columns {
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $layer [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax]
  }
}
