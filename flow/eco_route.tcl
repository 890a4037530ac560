# ROUTED ECO WITH BUFFERS

# Detailed routing runs in a session of its own (ECO_ROUTE_STEP=route),
# without the timing data and parasitics of the repair (ECO_ROUTE_STEP=repair).
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_ROUTE_STEP)
set flow_dir [file dirname [file normalize [info script]]]

proc eco_figures {label} {
  sta::find_timing -full_update
  utl::info FLW 1000 "$label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [sta::max_slew_violation_count] pins over their slew limit."
}

# Pins over their slew limit and their slack in ps, read back from the
# report: STA has no list of them in Tcl.
proc slew_violations {} {
  set report $::env(REPORTS_DIR)/5_6_eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set violations {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)$} $line -> name slack]} {
      dict set violations $name $slack
    }
  }
  close $in
  return $violations
}

if {$step eq "repair"} {
  load_design 5_4_eco.odb 5_4_eco.sdc
  set ::clock_tree_built 1
  source $::env(CIMBALOM_SDC)
  set block [ord::get_db_block]

  # PARASITICS
  # The swaps moved no wire, so the extraction that chose them still holds.
  # Nets that the repair changes are estimated from their placement. Global
  # routes rebuilt from the router's guides stop repair_design (RSZ-0074).
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
  }
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)
  eco_figures "Before the routed ECO"

  # STATE BEFORE THE REPAIR
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set location_before([$inst getName]) [$inst getLocation]
  }
  foreach net [$block getNets] {
    set pins_before([$net getName]) [llength [$net getITerms]]
  }

  remove_fillers
  global_route -start_incremental

  # CLOCK LEAF INPUTS
  # A clock pin over its slew limit may only be mended by a larger driver
  # of the same kind. A driver that does not clear it keeps its size, so
  # that the tree's wires stay as they are.
  set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  dict for {name slack} [slew_violations] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set net [$iterm getNet]
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set original [$driver getMaster]
    set index [lsearch $clock_buffers [$original getName]]
    if {$index < 0} {
      utl::warn FLW 1001 "Clock pin $name is over its slew limit, and its driver [$driver getName] is no tree buffer."
      continue
    }
    foreach master [lrange $clock_buffers [expr {$index + 1}] end] {
      $driver swapMaster [[ord::get_db] findMaster $master]
      if {![dict exists [slew_violations] $name]} {
        break
      }
    }
    if {[dict exists [slew_violations] $name]} {
      $driver swapMaster $original
      utl::warn FLW 1002 "Clock pin $name stays [format %.1f [expr {-$slack}]] ps over its slew limit: no larger driver clears it."
    } else {
      utl::info FLW 1003 "Clock pin $name meets its slew limit with its driver [$driver getName] as [[$driver getMaster] getName]."
    }
  }

  # CLOCK LEAVES OVER THE CLOCK SLEW LIMIT
  # A leaf buffer whose registers spread too far gives them a slow clock
  # edge. Only nets that drive registers alone are split. Their registers
  # are cut at the median of the longer side of their box, again and again,
  # until each group's box is at most ECO_CLOCK_SPAN_UM round half its
  # perimeter; the first cut is always made. The group nearest the buffer
  # stays on it; each other group gets a copy of the buffer at its centroid,
  # on the same input net, so that every register keeps its number of levels.
  proc span_of {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
  proc cut_groups {points limit {force 0}} {
    lassign [span_of $points] dx dy
    if {[llength $points] < 2 || (!$force && $dx + $dy <= $limit)} {
      return [list $points]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    return [concat [cut_groups [lrange $points 0 [expr {$half - 1}]] $limit] \
                   [cut_groups [lrange $points $half end] $limit]]
  }
  set span_limit [expr {int($::env(ECO_CLOCK_SPAN_UM) * [$block getDbUnitsPerMicron])}]
  set leaves_split 0
  set leaf_copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver_iterm [$net getFirstOutput]
    if {$driver_iterm eq "NULL"} {
      continue
    }
    set driver [$driver_iterm getInst]
    set master [$driver getMaster]
    if {![string match "BUF*" [$master getName]] || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $driver || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set sinks {}
        break
      }
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
      lappend sinks $iterm
    }
    if {$worst <= $::env(ECO_CLOCK_SLEW) || [llength $sinks] < 2} {
      continue
    }
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set groups [cut_groups $points $span_limit 1]
    set centroids {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      lappend centroids [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    lassign [$driver getLocation] driver_x driver_y
    set nearest 0
    for {set index 0} {$index < [llength $centroids]} {incr index} {
      lassign [lindex $centroids $index] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$index == 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set moved 0
    set suffix 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      set copy [odb::dbInst_create $block $master "[$driver getName]_split$suffix"]
      $copy setLocation {*}[lindex $centroids $index]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$suffix"]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach point [lindex $groups $index] {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
        incr moved
      }
      incr suffix
      incr leaf_copies
    }
    lassign [span_of $points] dx dy
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 1010 "Clock leaf [$net getName]: [format %.1f $worst] ps at its registers,\
      [llength $sinks] registers over [format %.1f [expr {$dx / double($dbu)}]] x [format %.1f [expr {$dy / double($dbu)}]] um,\
      $moved moved to $suffix copies of [$driver getName]."
    incr leaves_split
  }
  utl::info FLW 1011 "$leaves_split clock leaves split with $leaf_copies copies of their buffers."

  # Nothing else on a clock net may change.
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
      [$driver getInst] setDoNotTouch 1
      lappend held [$driver getInst]
    }
  }

  # SLEW, SETUP AND HOLD
  # Pin swaps, cloning and buffer removal would rewire cells that keep
  # their place, so only buffering and sizing are allowed.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  eco_figures "After slew repair"

  # SPLIT OF NETS LEFT OVER THEIR SLEW LIMIT
  # repair_design judges a net it has not changed by its placement estimate,
  # under which a long net of many loads can look within its limit while its
  # extracted wires are not. Such a net's loads are split into groups of at
  # most ECO_SPLIT_LOADS by position, each behind a buffer at its centroid.
  set slow_nets [dict create]
  dict for {name slack} [slew_violations] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      dict set slow_nets [$net getName] $net
    }
  }
  set split_buffers 0
  dict for {name net} $slow_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [$iterm getName] $x $y]
      }
    }
    set groups [expr {int(ceil([llength $loads] / double($::env(ECO_SPLIT_LOADS))))}]
    if {$groups < 2} {
      continue
    }
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load pin x y
        lappend pins [sta::find_pin $pin]
        incr sum_x $x
        incr sum_y $y
      }
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
      insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net [sta::find_net $name] -load_pins $pins \
        -location $location -buffer_name eco_split_$split_buffers
      incr split_buffers
    }
  }
  utl::info FLW 1009 "[dict size $slow_nets] nets over their slew limit split with $split_buffers buffers."
  eco_figures "After the split"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -repair_tns 100
  eco_figures "After setup repair"
  repair_timing -hold -hold_margin $::env(ECO_ROUTE_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  eco_figures "After hold repair"

  foreach object $held {
    $object setDoNotTouch 0
  }

  # PLACEMENT OF NEW AND RESIZED CELLS
  # Every other cell is locked, so that no routed cell moves. A flavour swap
  # keeps the footprint and stays locked.
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {![info exists master_before($name)]} {
      incr added
      continue
    }
    set master [$inst getMaster]
    if {$master_before($name) ne [$master getName] &&
        [[[ord::get_db] findMaster $master_before($name)] getWidth] != [$master getWidth]} {
      incr resized
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  utl::info FLW 1004 "$added cells added and $resized resized; [llength $locked] cells locked."
  source $::env(PRODUCT_RULES_TCL)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  product_placement_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # WIRES OF CHANGED NETS
  # A net loses its wire when a cell on it is new, resized or moved, or
  # when its pins changed.
  set changed_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && $location_before($name) eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) != [llength [$net getITerms]]} {
      dict set changed_nets $name $net
    }
  }

  # NEIGHBOURS OF CHANGED CELLS
  # A new or moved cell can take the access point of a pin beside it, and the
  # router then stops on that untouched pin (DRT-1231). Signal nets of every
  # cell within ECO_NEIGHBOUR_UM of a changed cell in its row are routed again.
  set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
  set changed_rows [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && $location_before($name) eq [$inst getLocation]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend changed_rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $changed_rows [$box yMin]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach span [dict get $changed_rows [$box yMin]] {
      lassign $span x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed_nets [$net getName]]} {
            dict set changed_nets [$net getName] $net
            incr neighbours
          }
        }
        break
      }
    }
  }
  utl::info FLW 1008 "$neighbours nets of neighbouring cells routed again."
  set destroyed 0
  dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1005 "[dict size $changed_nets] nets changed, $destroyed wires removed."

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # CLOCK TRUNK GUIDES
  # Trunk segments that the guides put in an M6 supply band move to the
  # nearest row outside it, and their nets are routed again
  # (flow/trunk_guides.tcl), unless ECO_TRUNK_GUIDES is 0.
  if {$::env(ECO_TRUNK_GUIDES)} {
    source [file join $flow_dir clock_trunk.tcl]
    source [file join $flow_dir trunk_guides.tcl]
    set trunk {}
    foreach port [clock_ports $block] {
      set network [clock_network $block $port]
      foreach net [dict get $network nets] {
        if {$net ni [dict get $network leaves]} {
          lappend trunk $net
        }
      }
    }
    trunk_guides_out_of_bands $block $trunk
  }
  orfs_write_db $::env(RESULTS_DIR)/5_6_eco_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_grt.sdc
  exit
}

# RELEASE OF PINS WITHOUT ACCESS
# The router can stop on an untouched pin whose access a new wire took
# (DRT-1231). Every signal net of the cells named in 5_7_eco_release.txt,
# one pin a line as the router printed it, loses its wire in
# 5_6_eco_grt.odb, and the route step runs again.
if {$step eq "release"} {
  load_design 5_6_eco_grt.odb 5_6_eco_grt.sdc
  set block [ord::get_db_block]
  set in [open $::env(RESULTS_DIR)/5_7_eco_release.txt]
  set pins [split [string trim [read $in]] "\n"]
  close $in
  if {[llength $pins] == 0} {
    utl::error FLW 1014 "No pin to release in 5_7_eco_release.txt."
  }
  set released 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      utl::error FLW 1012 "No cell for the pin $pin that the router could not reach."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr released
      }
    }
  }
  utl::info FLW 1013 "$released nets of the cells of [llength $pins] pins released for the router."
  orfs_write_db $::env(RESULTS_DIR)/5_6_eco_grt.odb
  exit
}

# DETAILED ROUTE AND FILL
# With no wire removed, the router would only repeat the whole die.
load_design 5_6_eco_grt.odb 5_6_eco_grt.sdc
if {![design_is_routed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 1006 "$violations detailed-route violations after the ECO."
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antennas.log
}
if {![design_is_routed]} {
  utl::error FLW 1007 "Unrouted nets after the ECO."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_route.sdc
