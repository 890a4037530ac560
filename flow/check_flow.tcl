source $::env(SCRIPTS_DIR)/load.tcl
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL no readable database in CHECK_DB"
  exit 1
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SDC QUERIES
# Every query in the project's own SDC must find something, in the flow's
# setting or in a sign-off mode named by CHECK_MODE.
set mode flow
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
  set mode $::env(CHECK_MODE)
}
if {$mode ne "flow"} {
  set ::SIGNOFF_MODE $mode
}
puts "check_flow: mode $mode"
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "SDC query COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# An output port, or a pin of a register, clock gate or macro, without a setup
# slack fails, unless a constant or the mode's case analysis drives it or it
# lies on a clock network. Inputs of gates whose output a constant fixes are
# left out, since no path continues through them. In shift every clock gate
# has SE held at 1, through which OpenSTA passes no clock edge, so the gated
# registers are left to sign-off there.
if {$mode eq "shift"} {
  puts "NOTE unconstrained endpoints are not judged in shift"
} else {
  report_wns
  set sequential {}
  foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      dict set sequential [$inst getName] 1
    }
  }
  set top [sta::top_instance]
  set unconstrained {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 1e20} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1} || [sta::is_clock $pin]} {
      continue
    }
    set inst [$pin instance]
    if {$inst ne $top && ![dict exists $sequential [get_full_name $inst]]} {
      continue
    }
    lappend unconstrained [get_full_name $pin]
  }
  if {[llength $unconstrained] > 0} {
    fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] == 0} {
  fail "no macro in the database"
}

# SUPPLY PINS
# Every supply pin is on a net, each grid is connected, and every macro supply
# pin has macro grid vias from M4.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {[llength $supplies] == 0} {
  fail "no supply net"
}
foreach net $supplies {
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net [$net getName] has no block pin"
  }
  if {![check_power_grid -net [$net getName] -floorplanning]} {
    fail "supply net [$net getName] has unconnected grid shapes"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set vias 0
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            continue
          }
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "M4"
              && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
              && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            incr vias
          }
        }
      }
    }
    if {$vias == 0} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not reached by the grid"
    }
  }
}

if {$failures > 0} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: all checks passed"
