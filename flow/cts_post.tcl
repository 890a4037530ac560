# SRAM CLOCK BRANCHES
# Each SRAM gets a buffer of its own, driven by the input net of the nearest
# leaf buffer of the ungated tree, so its clock arrives with the registers'
# leaf level or up to one buffer earlier. Where no leaf buffer is within
# reach, the nearest buffer of the ungated tree at any level drives it.
set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]
set tree_nets [list $core_clock]
set tree_drivers {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL" || [$master isBlock]} {
      continue
    }
    if {[$master findMTerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $tree_nets} {
        lappend tree_nets $output
      }
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      set drives_registers 1
    }
  }
  if {$net ne $core_clock} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tree_drivers [list [$iterm getInst] $drives_registers]
      }
    }
  }
}
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
if {[llength $tree_drivers] == 0} {
  utl::error FLW 943 "No buffer of the ungated clock tree found."
}

set attached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e18
  set nearest_leaf ""
  set best_leaf 1e18
  foreach candidate $tree_drivers {
    lassign $candidate driver leaf
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
    if {$leaf && $distance < $best_leaf} {
      set best_leaf $distance
      set nearest_leaf $driver
    }
  }
  if {$nearest_leaf ne "" && $best_leaf <= $reach} {
    set nearest $nearest_leaf
  }
  set source [[$nearest findITerm A] getNet]
  set name "sram_clkbuf_[string map {/ _ . _} [$inst getName]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr attached
  utl::info FLW 944 "[$inst getName] clocked from [$source getName] by $name."
}
utl::info FLW 946 "Attached $attached SRAM clock pins."
global_connect
detailed_placement

# SRAM CLOCK OFFSET
# Each SRAM clock is set 20 to 40 ps ahead of the mean clock arrival at the
# registers that drive its inputs, at SS. At FF the delay buffers of a branch
# shrink less than the registers' gated tree, and an SRAM set only 0 to 20 ps
# ahead at SS ended up to 41 ps behind its registers at FF after routing,
# missing hold on its write data. A late branch drops its last delay buffer,
# or moves one tree level up where it has none; an early one gets delay
# buffers in front of its own buffer.
set ::clock_tree_built 1
source $::env(CIMBALOM_SDC)
estimate_parasitics -placement

proc driving_register_clocks {inst} {
  set clocks {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL" && [$driver findITerm GCLK] eq "NULL"} {
          lappend clocks "[$driver getName]/CLK"
        } else {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $clocks]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach name $pins {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set delay_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_DELAY_CELL)]
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clocks [driving_register_clocks $inst]
    if {[llength $clocks] == 0} {
      utl::error FLW 947 "No register drives [$inst getName]."
    }
    dict set targets [$inst getName] [mean_arrival $clocks]
  }
}
set sram_lead_min 20
set delay_count 0
set sram_lead_max 40
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  dict for {name target} $targets {
    set inst [$block findInst $name]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set ahead [expr {$target - $arrival}]
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set input [$buffer findITerm A]
    set upper_driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set upper_driver [$iterm getInst]
      }
    }
    if {$ahead < $sram_lead_min} {
      # late: without its last delay buffer, or one level up the tree
      if {$upper_driver eq ""} {
        continue
      }
      set upper [[$upper_driver findITerm A] getNet]
      set old_net [$input getNet]
      $input disconnect
      $input connect $upper
      if {[string match "[$buffer getName]_delay*" [$upper_driver getName]]} {
        odb::dbInst_destroy $upper_driver
        odb::dbNet_destroy $old_net
      }
      incr changed
    } elseif {$ahead > $sram_lead_max} {
      # about 20 ps a delay cell at SS, at most eight a round
      set count [expr {min(8, max(1, round(($ahead - 30) / 20.0)))}]
      set location [$buffer getLocation]
      for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst "[$buffer getName]_delay$delay_count"] ne "NULL"} {
          incr delay_count
        }
        set delay [odb::dbInst_create $block $delay_cell "[$buffer getName]_delay$delay_count"]
        set delay_net [odb::dbNet_create $block "[$buffer getName]_delay${delay_count}_net"]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect [$input getNet]
        [$delay findITerm Y] connect $delay_net
        $input disconnect
        $input connect $delay_net
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
      }
      incr changed
    }
    utl::info FLW 948 "Round $round: $name clock [format %.1f $ahead] ps ahead of its registers."
  }
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Delay buffers left without a load are removed, last of a chain first.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "sram_clkbuf_*_delay*" [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
      utl::warn FLW 951 "Removing [$inst getName], which drives no load."
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
      break
    }
  }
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
