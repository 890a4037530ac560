# ROUTED ECO WITH BUFFERS

# Detailed routing runs in a session of its own (ECO_ROUTE_STEP=route),
# without the timing data and parasitics of the repair (ECO_ROUTE_STEP=repair).
# The routed ECO (make eco-route) starts from 5_4_eco and writes 5_6_eco_*.
# The last routed ECO (make eco-last, ECO_ROUTE_REPAIR=last) starts from
# the second swap ECO's 5_8_eco and writes 5_10_eco_*: it only buffers
# output ports that meet logic and repairs hold, then routes the same way.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_ROUTE_STEP)
set flow_dir [file dirname [file normalize [info script]]]
set input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "5_4_eco"}]
set stem [expr {[info exists ::env(ECO_ROUTE_STEM)] ? $::env(ECO_ROUTE_STEM) : "5_6_eco"}]
set repair_mode [expr {[info exists ::env(ECO_ROUTE_REPAIR)] ? $::env(ECO_ROUTE_REPAIR) : "full"}]
if {$repair_mode ni {full last}} {
  utl::error FLW 1015 "ECO_ROUTE_REPAIR is $repair_mode, not full or last."
}

proc eco_figures {label} {
  sta::find_timing -full_update
  utl::info FLW 1000 "$label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [sta::max_slew_violation_count] pins over their slew limit."
}

# Pins over their slew limit and their slack in ps, read back from the
# report: STA has no list of them in Tcl.
proc slew_violations {} {
  set report $::env(REPORTS_DIR)/${::stem}_slew.rpt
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
  load_design $input.odb $input.sdc
  set ::clock_tree_built 1
  source $::env(CIMBALOM_SDC)
  set block [ord::get_db_block]

  # PARASITICS
  # The swaps moved no wire, so the extraction that chose them still holds.
  # Nets that the repair changes are estimated from their placement. Global
  # routes rebuilt from the router's guides stop repair_design (RSZ-0074).
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${input}_before.spef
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

  # The last routed ECO leaves the clock tree as it is.
  if {$repair_mode eq "full"} {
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
  }

  # LEAVES FAR FROM THEIR DRIVER
  # The routed ECO hangs every copy of a split leaf on the leaf buffer's
  # input net, at its registers' centroid, so one level net can come to
  # span a unit's whole width. On route-15 one level-3 net of the sequencer
  # drove eleven leaves over 80 x 65 um (70.6 fF, 61.5 ps at FF), and its
  # far leaves' registers came 90 ps after the earliest register at FF
  # (limit 80). In the last routed ECO, a leaf buffer moves to the output
  # net of a buffer on its driver's level, below the same parent buffer
  # (through the balance's delay cells), when that buffer is more than
  # ECO_LAST_REHANG_UM nearer to the leaf's registers' centroid; a leaf
  # buffer more than ECO_LAST_LEAF_UM from that centroid moves onto it.
  # A leaf is a tree buffer whose loads are all registers; SRAM clock
  # buffers keep their place beside the SRAM's pin.
  # The clock gate above is the same, so no register changes its enable.
  if {$repair_mode eq "last"} {
    set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    set dbu [$block getDbUnitsPerMicron]
    proc eco_clock_loads {net} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend loads [$iterm getInst]
        }
      }
      return $loads
    }
    # A delay cell of the balance: a buffer that is no tree buffer
    proc eco_delay_cell {inst tree_buffers} {
      set name [[$inst getMaster] getName]
      return [expr {[string match "BUF*" $name] && $name ni $tree_buffers}]
    }
    # Tree buffers below a net, through delay cells
    proc eco_level_below {net tree_buffers} {
      set found {}
      foreach inst [eco_clock_loads $net] {
        set name [[$inst getMaster] getName]
        if {$name in $tree_buffers} {
          lappend found $inst
        } elseif {[eco_delay_cell $inst $tree_buffers]} {
          lappend found {*}[eco_level_below [[$inst findITerm Y] getNet] $tree_buffers]
        }
      }
      return $found
    }
    # The buffer above a net, through delay cells
    proc eco_level_above {net tree_buffers} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {[eco_delay_cell $inst $tree_buffers]} {
        return [eco_level_above [[$inst findITerm A] getNet] $tree_buffers]
      }
      return $inst
    }
    proc eco_distance {inst x y} {
      lassign [$inst getLocation] ix iy
      return [expr {abs($ix - $x) + abs($iy - $y)}]
    }
    set rehang_limit [expr {$::env(ECO_LAST_REHANG_UM) * $dbu}]
    set leaf_limit [expr {$::env(ECO_LAST_LEAF_UM) * $dbu}]
    set leaves {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set leaf [[$net getFirstOutput] getInst]
      if {[[$leaf getMaster] getName] ni $tree_buffers} {
        continue
      }
      set registers [eco_clock_loads $net]
      if {[llength $registers] == 0} {
        continue
      }
      set only_registers 1
      foreach inst $registers {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
          set only_registers 0
          break
        }
      }
      if {$only_registers} {
        lappend leaves $leaf
      }
    }
    set rehung 0
    set relocated 0
    foreach leaf $leaves {
      set input [[$leaf findITerm A] getNet]
      set driver [[$input getFirstOutput] getInst]
      if {[[$driver getMaster] getName] ni $tree_buffers} {
        continue
      }
      set parent [eco_level_above [[$driver findITerm A] getNet] $tree_buffers]
      if {$parent eq "" || [$parent findITerm Y] eq "NULL"} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set registers [eco_clock_loads [[$leaf findITerm Y] getNet]]
      foreach inst $registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set cx [expr {$sum_x / [llength $registers]}]
      set cy [expr {$sum_y / [llength $registers]}]
      set own [eco_distance $driver $cx $cy]
      set best ""
      foreach sibling [eco_level_below [[$parent findITerm Y] getNet] $tree_buffers] {
        if {$sibling eq $driver} {
          continue
        }
        # A sibling on the driver's level drives buffers only.
        set level 1
        foreach inst [eco_clock_loads [[$sibling findITerm Y] getNet]] {
          if {![string match "BUF*" [[$inst getMaster] getName]]} {
            set level 0
            break
          }
        }
        if {$level && ($best eq "" || [eco_distance $sibling $cx $cy] < [eco_distance $best $cx $cy])} {
          set best $sibling
        }
      }
      if {$best ne "" && [eco_distance $best $cx $cy] + $rehang_limit < $own} {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [[$best findITerm Y] getNet]
        utl::info FLW 1018 "Clock leaf [$leaf getName] moves from [$driver getName]\
          ([format %.1f [expr {$own / double($dbu)}]] um from its registers) to [$best getName]\
          ([format %.1f [expr {[eco_distance $best $cx $cy] / double($dbu)}]] um)."
        incr rehung
      }
      if {[eco_distance $leaf $cx $cy] > $leaf_limit} {
        utl::info FLW 1019 "Clock leaf [$leaf getName] moves onto its registers' centroid\
          ([format %.1f [expr {[eco_distance $leaf $cx $cy] / double($dbu)}]] um away)."
        $leaf setLocation $cx $cy
        incr relocated
      }
    }
    utl::info FLW 1020 "$rehung clock leaves moved to a nearer driver, $relocated onto their registers."
    eco_figures "After the leaf moves"
  }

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

  # OUTPUT PORT BUFFERS
  # Every output port gets a buffer of its own beside its pin. The scan
  # stitch joins each scan_out port to its chain's last register, whose
  # output can also feed logic; such a port is buffered here, in both
  # routed ECOs, and the next detailed placement puts the buffer on a site.
  set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  set port_buffers 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength $drivers] == 1 && [string match "BUF*" [[[lindex $drivers 0] getMaster] getName]]} {
      continue
    }
    regsub -all {[^A-Za-z0-9]+} [$port getName] _ suffix
    set name "output_[string trimright $suffix _]"
    set buffer [odb::dbInst_create $block $port_buffer $name]
    # A net that carries the port's name keeps it on the port's side, or the
    # written netlist would give the port two drivers.
    set buffered_name "${name}_net"
    if {[$net getName] eq [$port getName]} {
      $net rename "${name}_in"
      set buffered_name [$port getName]
    }
    set buffered [odb::dbNet_create $block $buffered_name]
    $port disconnect
    $port connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 1016 "[$port getName] buffered by $name."
    incr port_buffers
  }
  utl::info FLW 1017 "$port_buffers output ports buffered."
  eco_figures "After port buffers"

  # The last routed ECO repairs hold alone.
  if {$repair_mode eq "full"} {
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
  }
  # In the last routed ECO, setup is repaired only when a setup miss is
  # left. On the routed database repair_timing's rebuffering builds its
  # trees from the global routes and can stop on a net whose route it
  # cannot rebuild (RSZ-0074, route-16), so long wires on the failing paths
  # get repeaters by the rule below, and repair_timing then only sizes and
  # swaps.
  # On each failing path, a wire from a logic cell (no buffer, inverter or
  # register) to the next cell on the path that spans more than
  # ECO_REPEAT_UM between their origins gets a repeater
  # (ECO_REPEAT_BUFFER) at the driver, which drives only that load; the
  # longest such wire of the path is taken, and a net gets one repeater.
  # On route-16 the worst path's OA211x2 drove 33 fF over 86 um (153 ps of
  # slew). Up to three rounds run while a miss is left.
  proc eco_repeat_long_wires {limit_um buffer_cell round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set done {}
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set driver {}
      set best_length 0
      set best {}
      # The path lists its pins from the endpoint back to the start.
      foreach pin [lreverse [[$path_end path] pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} {
          set driver {}
          continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $iterm
          continue
        }
        if {$driver ne ""} {
          set master [[$driver getInst] getMaster]
          set logic [expr {![regexp {^(BUF|INV|HB|DFF|SDF|DHL|DLL|ICG)} [$master getName]] && ![$master isBlock]}]
          lassign [[$driver getInst] getLocation] x0 y0
          lassign [[$iterm getInst] getLocation] x1 y1
          set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
          if {$logic && $length > $best_length} {
            set best_length $length
            set best [list $driver $pin $x0 $y0]
          }
        }
        set driver {}
      }
      if {$best_length <= $limit_um} {
        continue
      }
      lassign $best driver load x0 y0
      set net [$driver getNet]
      if {[dict exists $done [$net getName]]} {
        continue
      }
      dict set done [$net getName] 1
      set name eco_repeat_${round}_$count
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $load] -load_pins [list $load] \
        -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] -buffer_name $name
      utl::info FLW 1021 "Repeater $name at [[$driver getInst] getName] for a wire of\
        [format %.1f $best_length] um to [get_full_name $load] (slack [format %.1f [sta::time_sta_ui [$path_end slack]]] ps)."
      incr count
    }
    return $count
  }
  if {$repair_mode eq "last"} {
    for {set round 1} {$round <= 3 && [sta::worst_slack_cmd max] < 0} {incr round} {
      set repeaters [eco_repeat_long_wires $::env(ECO_REPEAT_UM) $::env(ECO_REPEAT_BUFFER) $round]
      utl::info FLW 1022 "Round $round: $repeaters repeaters on long wires of failing paths."
      eco_figures "After repeater round $round"
      if {$repeaters == 0} {
        break
      }
    }
  }
  if {$repair_mode eq "last" && [sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -skip_buffering
    eco_figures "After setup repair"
  }
  set hold_margin [expr {$repair_mode eq "full" ? $::env(ECO_ROUTE_HOLD_MARGIN) : $::env(ECO_LAST_HOLD_MARGIN)}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_SETUP_MARGIN) \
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
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {![info exists master_before($name)]} {
      incr added
      continue
    }
    if {$location_before($name) ne [$inst getLocation]} {
      incr moved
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
  utl::info FLW 1004 "$added cells added, $resized resized and $moved moved; [llength $locked] cells locked."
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

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stem}.rpt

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
  orfs_write_db $::env(RESULTS_DIR)/${stem}_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/${stem}_grt.sdc
  exit
}

# RELEASE OF PINS WITHOUT ACCESS
# The router can stop on an untouched pin whose access a new wire took
# (DRT-1231). Every signal net of the cells named in ${stem}_release.txt,
# one pin a line as the router printed it, loses its wire in
# ${stem}_grt.odb, and the route step runs again.
if {$step eq "release"} {
  load_design ${stem}_grt.odb ${stem}_grt.sdc
  set block [ord::get_db_block]
  set in [open $::env(RESULTS_DIR)/${stem}_release.txt]
  set pins [split [string trim [read $in]] "\n"]
  close $in
  if {[llength $pins] == 0} {
    utl::error FLW 1014 "No pin to release in ${stem}_release.txt."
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
  orfs_write_db $::env(RESULTS_DIR)/${stem}_grt.odb
  exit
}

# DETAILED ROUTE AND FILL
# With no wire removed, the router would only repeat the whole die.
load_design ${stem}_grt.odb ${stem}_grt.sdc
if {![design_is_routed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 1006 "$violations detailed-route violations after the ECO."
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
}
if {![design_is_routed]} {
  utl::error FLW 1007 "Unrouted nets after the ECO."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/${stem}_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/${stem}_route.sdc
