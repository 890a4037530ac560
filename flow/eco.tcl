# TIMING ECO ON THE ROUTED DATABASE

# The routed database is extracted at both corners and the remaining setup
# and hold misses are repaired by threshold-voltage swaps. Extraction drops
# the router's patches (the small rectangles that meet minimum area and via
# enclosure), so this script only decides the swaps and writes them to
# 5_4_eco.swaps; flow/eco_apply.tcl applies them to a fresh copy of
# 5_3_fillcell.odb, which keeps every patch. The result replaces
# 5_route.odb; 5_3_fillcell.odb keeps the state before the ECO.
# The same swaps run again after the routed ECO (make eco-final), on
# ECO_INPUT_ODB with its files named after ECO_STEM.
source $::env(SCRIPTS_DIR)/load.tcl
set input_odb [expr {[info exists ::env(ECO_INPUT_ODB)] ? $::env(ECO_INPUT_ODB) : "5_3_fillcell.odb"}]
set input_sdc [expr {[info exists ::env(ECO_INPUT_SDC)] ? $::env(ECO_INPUT_SDC) : "5_route.sdc"}]
set ::stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
load_design $input_odb $input_sdc
set ::clock_tree_built 1
source $::env(CIMBALOM_SDC)
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${::stem}_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
utl::info FLW 960 "Before the ECO: setup [format %.1f [sta::time_sta_ui $setup_before]] ps, hold [format %.1f [sta::time_sta_ui $hold_before]] ps."

# The nothing-to-do case leaves the routing as it is.
set slew_before [sta::max_slew_violation_count]
utl::info FLW 967 "Before the ECO: $slew_before pins over their slew limit."
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0} {
  utl::info FLW 961 "No setup or hold miss; the routed database is kept."
  close [open $::env(RESULTS_DIR)/$::stem.swaps w]
  exit
}

# THRESHOLD-VOLTAGE SWAPS
# Repair that moves or adds cells cannot estimate the parasitics of a routed
# net here (RSZ-0074, and a crash without incremental global routing), so the
# ECO only swaps cells between the LVT, RVT and SLVT flavours. They share
# footprint and pins, so the routing stays as it is.
set flavours {R L SL}
proc flavour_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# Registers may only go slower, for hold: a slower flop loads the tree with
# about the same pin capacitance, and its setup paths are guarded below.
proc swappable {inst {registers 0}} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    return 0
  }
  if {[$master isSequential]} {
    return [expr {$registers && [$master findMTerm CLK] ne "NULL" && [flavour_of [$master getName]] ne ""}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[flavour_of [$master getName]] ne ""}]
}

proc swap_flavour {inst flavour} {
  lassign [flavour_of [[$inst getMaster] getName]] base
  set master [[ord::get_db] findMaster ${base}$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  set ::swapped([$inst getName]) 1
  return 1
}

# Only the launching register may be swapped: a slower capturing register
# needs more hold time.
proc path_insts {path registers} {
  set block [ord::get_db_block]
  set insts {}
  set launch 1
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst ni $insts && [swappable $inst [expr {$registers && $launch}]]} {
      lappend insts $inst
    }
    set launch 0
  }
  return $insts
}

# The cells of every failing path, read before any swap: a swap rebuilds the
# timing graph under the paths that find_timing_paths returned.
proc failing_paths {delay margin} {
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend paths [path_insts $path [expr {$delay eq "min"}]]
  }
  return $paths
}

proc worst_setup_through {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Setup: every cell of a failing path goes to SLVT. Slacks and margins are
# in ps.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set changed 0
  foreach insts [failing_paths max $setup_margin] {
    foreach inst $insts {
      if {[lindex [flavour_of [[$inst getMaster] getName]] 1] ne "SL" && [swap_flavour $inst SL]} {
        incr changed
      }
    }
  }
  incr setup_swaps $changed
  utl::info FLW 963 "Setup round $round: $changed cells to SLVT, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps."
  if {$changed == 0} {
    break
  }
}

# Slew: the driver of each net with a pin over its slew limit goes one
# flavour faster per round. report_check_types is the only list of the
# violating pins, so its report is read back and every line is accounted for.
proc slew_drivers {} {
  set report [file join $::env(RESULTS_DIR) ${::stem}_slew.rpt]
  report_check_types -max_slew -violators > $report
  set drivers {}
  set pins 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)$} $line -> name]} {
      utl::error FLW 968 "Unread line of the slew report: $line"
    }
    incr pins
    # The report drops the escapes that the database keeps on some names.
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL"} {
      utl::error FLW 969 "No pin or net for $name of the slew report."
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ni $drivers} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  close $in
  if {$pins == 0 && [sta::max_slew_violation_count] > 0} {
    utl::error FLW 973 "[sta::max_slew_violation_count] slew violations but none read from $report."
  }
  return $drivers
}

set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  set count [sta::max_slew_violation_count]
  foreach inst [slew_drivers] {
    set flavour [lindex [flavour_of [[$inst getMaster] getName]] 1]
    set faster [lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]
    if {![swappable $inst] || $faster eq "" || ![swap_flavour $inst $faster]} {
      utl::warn FLW 974 "[$inst getName] ([[$inst getMaster] getName]) drives a net over its slew limit and has no faster flavour."
      continue
    }
    # A faster driver loads its own driver more, which can break that net.
    set after [sta::max_slew_violation_count]
    if {$after >= $count} {
      swap_flavour $inst $flavour
      continue
    }
    set count $after
    set ::slew_driver([$inst getName]) 1
    incr changed
  }
  incr slew_swaps $changed
  utl::info FLW 975 "Slew round $round: $changed drivers one flavour faster, [sta::max_slew_violation_count] pins over their slew limit."
  if {$changed == 0} {
    break
  }
}

# Hold: cells of a failing path go one flavour slower, nearest the endpoint
# first, where at least 20 ps of setup slack through them remains and no
# pin goes over its slew limit. Drivers made faster for slew keep their
# flavour.
set setup_guard 20.0
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set changed 0
  # Incremental timing after register swaps read setup 1 ns too low; each
  # round and the final figures start from a full update.
  sta::find_timing -full_update
  foreach insts [failing_paths min $hold_margin] {
    set slew_count [sta::max_slew_violation_count]
    foreach inst [lreverse $insts] {
      set flavour [lindex [flavour_of [[$inst getMaster] getName]] 1]
      set slower [lindex $flavours [expr {[lsearch $flavours $flavour] - 1}]]
      if {$flavour eq "R" || [info exists ::slew_driver([$inst getName])] || ![swap_flavour $inst $slower]} {
        continue
      }
      if {[worst_setup_through $inst] < $setup_guard || [sta::max_slew_violation_count] > $slew_count} {
        swap_flavour $inst $flavour
        continue
      }
      incr changed
      break
    }
  }
  incr hold_swaps $changed
  utl::info FLW 964 "Hold round $round: $changed cells one flavour slower, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps."
  if {$changed == 0} {
    break
  }
}
sta::find_timing -full_update
utl::info FLW 965 "After the ECO: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, [sta::max_slew_violation_count] pins over their slew limit; $setup_swaps setup, $slew_swaps slew and $hold_swaps hold swaps."

# One line per swapped instance: its name and its final master.
set out [open $::env(RESULTS_DIR)/$::stem.swaps w]
foreach name [lsort [array names ::swapped]] {
  puts $out [list $name [[[$block findInst $name] getMaster] getName]]
}
close $out
utl::info FLW 966 "[array size ::swapped] instances written to $::stem.swaps."
