# CLOCK TREE AFTER THE BUILDER
# The tree is measured at SS with placement parasitics, clock wires on M5 as
# it was built. Arrivals are in ps and distances in um.
set block [ord::get_db_block]
source [file join [file dirname $::env(POST_CTS_TCL)] clock_trunk.tcl]
set clock_ports [clock_ports $block]
set ::clock_tree_built 1
source $::env(CIMBALOM_SDC)
estimate_parasitics -placement

proc pin_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Places a new cell with its centre at x y (um), out of the macros and their halos
proc place_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {$::env(MACRO_HALO_UM) * $dbu}]
  set core [$block getCoreArea]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set x [expr {min(max($x, [$core xMin] + $halo), [$core xMax] - $halo)}]
  set y [expr {min(max($y, [$core yMin] + $halo), [$core yMax] - $halo)}]
  foreach macro $::macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [expr {$x - $left}] x $left [expr {$right - $x}] x $right \
        [expr {$y - $bottom}] y $bottom [expr {$top - $y}] y $top]
      lassign [lsort -real -stride 3 -index 0 $moves] distance axis edge
      set $axis $edge
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc add_clock_buffer {master name source x y} {
  set block [ord::get_db_block]
  if {$master eq "NULL"} {
    utl::error FLW 958 "No master for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y
  return $inst
}

proc remove_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

# Tree buffers whose output drives nothing, up the tree from the given net.
# The builder's dummy loads have no output net and are kept.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [input_loads $net]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    utl::info FLW 951 "Removing [$driver getName], which drives no load."
    remove_buffer $driver
    set net $input
  }
}

# One clock port's tree: the nets in the order found, and for each its domain
# (the clock gate above it, "" when ungated), its driving iterm, its sinks and
# the tree stages it drives.
proc clock_tree {port} {
  set block [ord::get_db_block]
  set top [[$block findBTerm $port] getNet]
  set nets {}
  set domain [dict create]
  set driver [dict create]
  set sinks [dict create]
  set stages [dict create]
  set queue [list [list $top "" NULL]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net net_domain net_driver
    if {[dict exists $domain $net]} {
      continue
    }
    lappend nets $net
    dict set domain $net $net_domain
    dict set driver $net $net_driver
    set net_sinks {}
    set net_stages {}
    foreach iterm [input_loads $net] {
      if {[clock_sink $iterm]} {
        lappend net_sinks $iterm
        continue
      }
      set output [clock_stage_output $iterm]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set next_domain $net_domain
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set next_domain [$inst getName]
      }
      lappend net_stages $iterm
      lappend queue [list [$output getNet] $next_domain $output]
    }
    dict set sinks $net $net_sinks
    dict set stages $net $net_stages
  }
  return [dict create nets $nets domain $domain driver $driver sinks $sinks stages $stages]
}

proc register_arrivals {tree} {
  set arrivals [dict create]
  dict for {net net_sinks} [dict get $tree sinks] {
    foreach iterm $net_sinks {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set arrivals $iterm [pin_arrival $iterm]
      }
    }
  }
  return $arrivals
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Connection points of each domain: {x y arrival net} for every pin of its nets
proc tap_points {tree arrivals} {
  set points [dict create]
  foreach net [dict get $tree nets] {
    set net_domain [dict get $tree domain $net]
    foreach iterm [$net getITerms] {
      if {[dict exists $arrivals $iterm]} {
        set arrival [dict get $arrivals $iterm]
      } else {
        set arrival [pin_arrival $iterm]
      }
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
      }
      dict lappend points $net_domain [list {*}[iterm_center $iterm] $arrival $net]
    }
  }
  return $points
}

# The hook runs inside a proc, so lists the procs read are global.
set ::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macros $inst
  }
}

# CLOCK FEED FROM THE PIN
# The builder leaves the wire from the pin to the roots of its trees (one for
# the clock gates, one for the registers) to repair_clock_nets, whose buffers
# cost about 115 ps on core_clk. That stretch is rebuilt with SLVT buffers
# evenly spaced from the pin to the roots, the first at the pin because the
# port's driver is a BUFx2, and the count and size that give the earliest
# arrival at the roots are kept. Where none is earlier, the builder's stays.
set feed_masters {}
foreach name $::env(CLOCK_FEED_BUFFERS) {
  lappend feed_masters [[ord::get_db] findMaster $name]
}

# Single-load buffers from the port up to the first branching net or root
proc feed_stretch {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set stretch {}
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]] || [string match "clkbuf_0_*" [$inst getName]]} {
      break
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      break
    }
    lappend stretch $inst
    set net $output
  }
  return $stretch
}

proc latest_load {net} {
  set latest ""
  foreach iterm [input_loads $net] {
    set arrival [pin_arrival $iterm]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc build_feed {port master count end_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set end_x 0.0
  set end_y 0.0
  set loads [input_loads $end_net]
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    set end_x [expr {$end_x + $x / [llength $loads]}]
    set end_y [expr {$end_y + $y / [llength $loads]}]
  }
  # into the core across the pin's edge first, then along it
  set on_horizontal_edge [expr {min(abs($pin_y * $dbu - [$die yMin]), abs($pin_y * $dbu - [$die yMax]))
    < min(abs($pin_x * $dbu - [$die xMin]), abs($pin_x * $dbu - [$die xMax]))}]
  set first_leg [expr {$on_horizontal_edge ? abs($end_y - $pin_y) : abs($end_x - $pin_x)}]
  set length [expr {abs($end_y - $pin_y) + abs($end_x - $pin_x)}]
  set net [$bterm getNet]
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    set first [expr {min($along, $first_leg)}]
    set second [expr {max(0.0, $along - $first_leg)}]
    if {$on_horizontal_edge} {
      set x [expr {$pin_x + ($end_x > $pin_x ? $second : -$second)}]
      set y [expr {$pin_y + ($end_y > $pin_y ? $first : -$first)}]
    } else {
      set x [expr {$pin_x + ($end_x > $pin_x ? $first : -$first)}]
      set y [expr {$pin_y + ($end_y > $pin_y ? $second : -$second)}]
    }
    if {$index == $count - 1} {
      set inst [odb::dbInst_create $block $master "${port}_feed_$index"]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $end_net
      place_cell $inst $x $y
    } else {
      set inst [add_clock_buffer $master "${port}_feed_$index" $net $x $y]
      set net [[$inst findITerm Y] getNet]
    }
    lappend cells $inst
  }
  return $cells
}

proc remove_feed {cells} {
  foreach inst [lrange $cells 0 end-1] {
    remove_buffer $inst
  }
  odb::dbInst_destroy [lindex $cells end]
}

foreach port $clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set stretch [feed_stretch $port]
  if {[llength $stretch] == 0} {
    utl::info FLW 954 "$port: no buffer between the pin and the roots."
    continue
  }
  set first_input [[lindex $stretch 0] findITerm A]
  set last_output [[lindex $stretch end] findITerm Y]
  set end_net [$last_output getNet]
  set best [latest_load $end_net]
  set best_feed {}
  utl::info FLW 952 [format "%s: roots at %.1f ps behind %d buffers of the builder." $port $best [llength $stretch]]
  $first_input disconnect
  $last_output disconnect
  foreach master $feed_masters {
    for {set count 1} {$count <= $::env(CLOCK_FEED_MAX_BUFFERS)} {incr count} {
      set cells [build_feed $port $master $count $end_net]
      estimate_parasitics -placement
      set arrival [latest_load $end_net]
      utl::info FLW 953 [format "%s: roots at %.1f ps behind %d %s." $port $arrival $count [$master getName]]
      if {$arrival < $best - 1.0} {
        set best $arrival
        set best_feed [list $master $count]
      }
      remove_feed $cells
    }
  }
  if {[llength $best_feed] == 0} {
    $first_input connect $port_net
    $last_output connect $end_net
    utl::info FLW 954 "$port: the builder's feed is kept."
  } else {
    foreach inst [lrange $stretch 0 end-1] {
      remove_buffer $inst
    }
    odb::dbInst_destroy [lindex $stretch end]
    build_feed $port {*}$best_feed $end_net
    utl::info FLW 954 [format "%s: feed of %d %s, roots at %.1f ps." $port [lindex $best_feed 1] \
      [[lindex $best_feed 0] getName] $best]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# LEAF BALANCE
# The builder balances the gated subtrees against each other coarsely, and
# some leaves of the larger gates come out far from the rest (the write-data
# registers of u_estimate_writer and the lane_pilots registers of
# u_lane_sequencer about 70 ps after the median register). In the first two
# rounds a clock gate whose registers are off the median of their clock by
# more than its window is moved, and in every round a leaf buffer under a
# gate left in place, by the leaf window. Each goes to the pin of a net of its
# own domain, within reach, whose arrival is nearest the one it needs, so
# gated registers stay behind their gate.
set gate_window $::env(CLOCK_GATE_WINDOW)
set leaf_window $::env(CLOCK_LEAF_WINDOW)
set leaf_reach $::env(CLOCK_LEAF_REACH)

proc stage_moves {tree arrivals points stages median window reach} {
  set moves {}
  set taken [dict create]
  set moved [dict create]
  foreach entry $stages {
    lassign $entry input registers
    set values {}
    foreach iterm $registers {
      lappend values [dict get $arrivals $iterm]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {abs($mean - $median) <= $window} {
      continue
    }
    set net [$input getNet]
    set arrival [pin_arrival $input]
    set needed [expr {$arrival + $median - $mean}]
    lassign [iterm_center $input] x y
    set output [clock_stage_output $input]
    set own [$output getNet]
    # no stage moves onto the output of another moved this round, or the reverse
    if {[dict exists $taken $own]} {
      continue
    }
    set best ""
    set best_error [expr {abs($arrival - $needed) - 8.0}]
    foreach point [dict get $points [dict get $tree domain $net]] {
      lassign $point point_x point_y point_arrival point_net
      set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$distance > $reach || $point_net eq $net || $point_net eq $own} {
        continue
      }
      if {[dict exists $moved $point_net] || [dict exists $taken $point_net]} {
        continue
      }
      set predicted [expr {$point_arrival + 0.0017 * $distance * $distance}]
      set error [expr {abs($predicted - $needed)}]
      if {$error < $best_error} {
        set best_error $error
        set best $point_net
        set best_predicted $predicted
      }
    }
    if {$best eq ""} {
      continue
    }
    dict incr taken $best
    dict set moved $own 1
    lappend moves [list $input $best [expr {$mean - $median}] [expr {$best_predicted - $arrival}]]
  }
  return $moves
}

# Moves can spread the registers further before later rounds bring them
# back, so every round is kept and, at the end, the rounds after the closest
# measured state are undone. Buffers left without a load are removed only
# then, so that an undone move finds its net again.
set rounds $::env(CLOCK_LEAF_ROUNDS)
set best_spread ""
set best_round 0
set history {}
for {set round 0} {$round <= $rounds} {incr round} {
  set measured {}
  set spread 0.0
  foreach port $clock_ports {
    set tree [clock_tree $port]
    set arrivals [register_arrivals $tree]
    if {[dict size $arrivals] == 0} {
      continue
    }
    set values [lsort -real [dict values $arrivals]]
    set spread [expr {$spread + [lindex $values end] - [lindex $values 0]}]
    lappend measured [list $port $tree $arrivals]
    utl::info FLW 955 [format "Leaf round %d: %s registers from %.1f to %.1f ps, median %.1f ps." \
      $round $port [lindex $values 0] [lindex $values end] [median $values]]
  }
  if {$best_spread eq "" || $spread < $best_spread} {
    set best_spread $spread
    set best_round $round
  }
  if {$round == $rounds} {
    break
  }
  set last_moves {}
  foreach entry $measured {
    lassign $entry port tree arrivals
    set median [median [dict values $arrivals]]
    set points [tap_points $tree $arrivals]

    # registers under each gate and under each leaf buffer
    set gate_registers [dict create]
    set leaves {}
    foreach net [dict get $tree nets] {
      set registers {}
      foreach iterm [dict get $tree sinks $net] {
        if {[dict exists $arrivals $iterm]} {
          lappend registers $iterm
        }
      }
      set net_domain [dict get $tree domain $net]
      if {$net_domain ne ""} {
        dict lappend gate_registers $net_domain {*}$registers
      }
      set driver [dict get $tree driver $net]
      if {[llength $registers] > 0 && [llength [dict get $tree stages $net]] == 0 && $driver ne "NULL"
          && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [list [[$driver getInst] findITerm A] $registers]
      }
    }
    set gates {}
    dict for {gate registers} $gate_registers {
      if {[llength $registers] > 0} {
        lappend gates [list [[$block findInst $gate] findITerm CLK] $registers]
      }
    }
    # gates in the first two rounds only, leaves of the gates left in place
    set moves {}
    if {$round < 2} {
      set moves [stage_moves $tree $arrivals $points $gates $median $gate_window $leaf_reach]
    }
    set moved_gates {}
    foreach move $moves {
      lappend moved_gates [[[lindex $move 0] getInst] getName]
    }
    set still {}
    foreach leaf $leaves {
      if {[dict get $tree domain [[lindex $leaf 0] getNet]] ni $moved_gates} {
        lappend still $leaf
      }
    }
    lappend moves {*}[stage_moves $tree $arrivals $points $still $median $leaf_window $leaf_reach]
    foreach move $moves {
      lassign $move input target offset shift
      lappend last_moves [list $input [$input getNet]]
      $input disconnect
      $input connect $target
      utl::info FLW 956 [format "Leaf round %d: %s, %.1f ps off the median, moved to %s (%.1f ps)." \
        $round [[$input getInst] getName] $offset [$target getName] $shift]
    }
  }
  if {[llength $last_moves] == 0} {
    break
  }
  lappend history $last_moves
  estimate_parasitics -placement
}
set vacated {}
for {set index [expr {[llength $history] - 1}]} {$index >= 0} {incr index -1} {
  foreach move [lindex $history $index] {
    lassign $move input old
    if {$index >= $best_round} {
      $input disconnect
      $input connect $old
    } else {
      lappend vacated $old
    }
  }
}
if {$best_round < [llength $history]} {
  utl::info FLW 960 "Leaf rounds after round $best_round undone, its registers being the closest."
  estimate_parasitics -placement
}
foreach net [lsort -unique $vacated] {
  remove_unloaded $net
}

# SRAM CLOCK TAPS
# Each SRAM clock is set 20 to 40 ps ahead of the mean clock arrival at the
# registers that drive its inputs, at SS. At FF the SRAM branch shrinks less
# than the registers' gated tree, and an SRAM set only 0 to 20 ps ahead at SS
# ended up to 41 ps behind its registers at FF after routing, missing hold on
# its write data. The ungated tree has few pins near the SRAMs, so each SRAM
# gets a line of repeaters from the pin of the ungated tree whose arrival,
# with the line's delay, is nearest 30 ps ahead. The line's delay is measured
# after legalization and the tap chosen again until the lead is inside the
# window, so no chain of delay cells is needed.

# Registers whose outputs reach the inputs of an instance through
# combinational cells only, as flow/report_clocks.tcl finds them
proc driving_registers {inst} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![clock_sink $iterm]
        && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getId]] || $depth > 64} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} {
        continue
      }
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin ne "NULL" && [clock_sink $clock_pin]} {
        dict set found $clock_pin 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
          lappend queue [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}

# Repeaters and estimated delay of a line over a distance, at SS
proc line_repeaters {distance} {
  return [expr {max(1, int(ceil($distance / $::env(SRAM_CLOCK_SPACING))))}]
}

proc line_delay {distance} {
  set count [line_repeaters $distance]
  set segment [expr {$distance / $count}]
  return [expr {$count * (24.0 + 0.05 * $segment + 0.0017 * $segment * $segment)}]
}

# Repeaters from x y to the SRAM pin, along x first; the last is named after the SRAM
proc build_line {master name source x y pin_x pin_y} {
  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set count [line_repeaters $distance]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$distance * $index / double($count)}]
    set along_x [expr {min($along, abs($pin_x - $x))}]
    set along_y [expr {$along - $along_x}]
    set at_x [expr {$x + ($pin_x > $x ? $along_x : -$along_x)}]
    set at_y [expr {$y + ($pin_y > $y ? $along_y : -$along_y)}]
    set cell_name [expr {$index == $count - 1 ? $name : "${name}_line$index"}]
    set inst [add_clock_buffer $master $cell_name $source $at_x $at_y]
    set source [[$inst findITerm Y] getNet]
  }
  return $inst
}

set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set delay_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_DELAY_CELL)]
set sram_lead_min 20.0
set sram_lead_target 30.0
set sram_lead_max 40.0
set ::sram_drivers [dict create]
set sram_base [dict create]
set sram_taps [dict create]
foreach inst $::macros {
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    utl::error FLW 957 "SRAM [$inst getName] is already clocked."
  }
  set registers [driving_registers $inst]
  if {[llength $registers] == 0} {
    utl::error FLW 947 "No register drives [$inst getName]."
  }
  dict set ::sram_drivers $inst $registers
  dict set sram_base $inst 0.0
}

proc sram_leads {arrivals} {
  set leads [dict create]
  dict for {inst registers} $::sram_drivers {
    set values {}
    foreach iterm $registers {
      if {[dict exists $arrivals $iterm]} {
        lappend values [dict get $arrivals $iterm]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set clock_pin [$inst findITerm clk]
    set arrival [expr {[$clock_pin getNet] eq "NULL" ? "" : [pin_arrival $clock_pin]}]
    dict set leads $inst [list $mean $arrival [llength $values]]
  }
  return $leads
}

# An SRAM's line and delay cells, up to the tree net
proc remove_branch {buffer} {
  set name [$buffer getName]
  set net [[$buffer findITerm A] getNet]
  remove_buffer $buffer
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "${name}_*" [$driver getName]]} {
      return
    }
    set net [[$driver findITerm A] getNet]
    remove_buffer $driver
  }
}

set sram_rounds $::env(SRAM_CLOCK_ROUNDS)
set sram_clock_port core_clk
if {[llength $::macros] == 0} {
  set sram_rounds -1
}
for {set round 0} {$round <= $sram_rounds} {incr round} {
  set tree [clock_tree $sram_clock_port]
  set arrivals [register_arrivals $tree]
  set leads [sram_leads $arrivals]
  set points {}
  set changed 0
  foreach point [dict get [tap_points $tree $arrivals] ""] {
    if {![string match "sram_clkbuf_*" [[lindex $point 3] getName]]} {
      lappend points $point
    }
  }
  dict for {inst lead} $leads {
    lassign $lead mean arrival count
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]
    lassign [iterm_center $clock_pin] pin_x pin_y
    set buffer_name "sram_clkbuf_[string map {/ _ . _} $name]"
    set buffer [$block findInst $buffer_name]
    if {$arrival ne ""} {
      set ahead [expr {$mean - $arrival}]
      utl::info FLW 948 [format "Round %d: %s clock %.1f ps ahead of its %d registers." $round $name $ahead $count]
      if {$ahead >= $sram_lead_min && $ahead <= $sram_lead_max} {
        continue
      }
      # correct the line's estimate by this measurement
      lassign [dict get $sram_taps $inst] tap_arrival distance
      dict set sram_base $inst [expr {$arrival - $tap_arrival - [line_delay $distance]}]
    }
    if {$round == $sram_rounds} {
      continue
    }
    set needed [expr {$mean - $sram_lead_target}]
    set best ""
    set best_error 1e9
    foreach point $points {
      lassign $point x y point_arrival point_net
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set predicted [expr {$point_arrival + [dict get $sram_base $inst] + [line_delay $distance]}]
      set error [expr {abs($predicted - $needed) + 0.02 * $distance}]
      if {$error < $best_error} {
        set best_error $error
        set best $point
        set best_predicted $predicted
      }
    }
    lassign $best x y point_arrival point_net
    if {$buffer ne "NULL"} {
      remove_branch $buffer
    }
    # one or two delay cells where even the latest tap is too early
    set source $point_net
    set early [expr {$needed - $best_predicted}]
    set delay_count [expr {min(2, max(0, round($early / 20.0)))}]
    for {set index 0} {$index < $delay_count} {incr index} {
      set delay [add_clock_buffer $delay_cell "${buffer_name}_delay$index" $source $x $y]
      set source [[$delay findITerm Y] getNet]
    }
    set buffer [build_line $sram_buffer $buffer_name $source $x $y $pin_x $pin_y]
    $clock_pin connect [[$buffer findITerm Y] getNet]
    dict set sram_taps $inst [list $point_arrival [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    utl::info FLW 944 [format "Round %d: %s clocked from %s (%.1f ps) with %d delay cells, %.1f ps predicted." \
      $round $name [$point_net getName] $point_arrival $delay_count $best_predicted]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match "sram_clkbuf_*_delay*" [$inst getName]]} {
    incr delay_cells
  }
}
utl::info FLW 946 "SRAM clocks attached with $delay_cells delay cells in all."
foreach port $clock_ports {
  set values [lsort -real [dict values [register_arrivals [clock_tree $port]]]]
  utl::info FLW 959 [format "%s registers from %.1f to %.1f ps, median %.1f ps." \
    $port [lindex $values 0] [lindex $values end] [median $values]]
}

# SRAM INPUT HOLD CELLS
# One hold buffer, no chain, in front of each SRAM input whose hold slack is
# under the margin with the tree built. Routing took up to 21 ps from these
# paths at FF against the global-route estimate, more than the repair margin.
set hold_cell [[ord::get_db] findMaster $::env(SRAM_HOLD_CELL)]
set hold_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin_name] slack_min]
    if {![string is double -strict $slack] || $slack >= $::env(SRAM_HOLD_MARGIN)} {
      continue
    }
    set cell [odb::dbInst_create $block $hold_cell "sram_hold_$hold_cells"]
    set delayed [odb::dbNet_create $block "sram_hold_${hold_cells}_net"]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $iterm connect $delayed
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    incr hold_cells
  }
}
utl::info FLW 949 "$hold_cells hold cells in front of SRAM inputs."

# SCAN INPUT BUFFERS
# The chains are stitched after port buffering, so each scan input gets its
# buffer here, next to the pin.
set port_buffer [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)]
foreach port [$block getBTerms] {
  if {![string match "scan_in*" [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set sinks [$net getITerms]
  set first_sink [[lindex $sinks 0] getInst]
  if {[llength $sinks] == 1 && [string match "BUF*" [[$first_sink getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} [$port getName] _ suffix
  set name "input_[string trimright $suffix _]"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 950 "[$port getName] buffered by $name."
}
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR AFTER THE TREE

# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before repair.
set ::clock_tree_built 1
source $::env(CIMBALOM_SDC)
estimate_parasitics -placement
repair_timing_helper

source $::env(PRODUCT_RULES_TCL)
product_placement_padding
detailed_placement
check_placement -verbose
global_connect
