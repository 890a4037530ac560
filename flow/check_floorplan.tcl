source [file join [file dirname [info script]] columns.tcl]

set failures 0
set passes 0
proc fail {category message} {
  global failures
  incr failures
  puts "FAIL $category: $message"
}
proc pass {category message} {
  global passes
  incr passes
  puts "PASS $category: $message"
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL settings: $name is not set"
    exit 1
  }
  return $::env($name)
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL input: no readable database in CHECK_DB"
  exit 1
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source [setting PRODUCT_RULES_TCL]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [to_dbu $block [setting MACRO_HALO_UM]]
set test_port [setting TEST_ENABLE_PORT]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_pitch [[$tech findLayer [setting MACRO_PIN_LAYER]] getPitchY]

# UTILIZATION AND OUTLINE
set cell_area [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set macro_area [odb::dbDoubleProperty_find $block floorplan_macro_area_um2]
if {$cell_area eq "NULL" || $macro_area eq "NULL"} {
  fail utilization "the database carries no floorplan areas"
} else {
  set area [expr {[$cell_area getValue] + [$macro_area getValue]}]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $area / $core_area}]
  set target [setting CORE_TARGET_UTILIZATION]
  if {[info exists ::env(FLOORPLAN_DIE_UM)] && $::env(FLOORPLAN_DIE_UM) ne ""} {
    # A frozen outline holds a netlist that grew by at most two points.
    lassign $::env(FLOORPLAN_DIE_UM) frozen_width frozen_height
    if {[$die dx] != [to_dbu $block $frozen_width] || [$die dy] != [to_dbu $block $frozen_height]} {
      fail outline [format "die %.3f x %.3f um, frozen at %s x %s um" [expr {[$die dx] / double($dbu)}] \
        [expr {[$die dy] / double($dbu)}] $frozen_width $frozen_height]
    }
    if {$utilization > $target + 2.0} {
      fail utilization [format "%.2f%% at floorplan in the frozen outline, target %s%%" $utilization $target]
    } else {
      pass utilization [format "%.2f%% at floorplan in the frozen outline" $utilization]
    }
  } elseif {abs($utilization - $target) > 0.5} {
    fail utilization [format "%.2f%% at floorplan, target %s%%" $utilization $target]
  } else {
    pass utilization [format "%.2f%% at floorplan" $utilization]
  }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / [setting DIE_ASPECT] - 1.0) > 0.005} {
  fail outline [format "width to height %.4f, target %s" $aspect [setting DIE_ASPECT]]
} else {
  pass outline [format "%.2f x %.2f um, %.4f:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
}

# MACROS: ORIENTATION, COLUMNS, HALOS
set before $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MY}} {
      fail orientation "[$inst getName] is [$inst getOrient], only R0 and MY face the logic"
    }
    set box [$inst getHalo]
    if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
      fail halo "[$inst getName] has no halo of [setting MACRO_HALO_UM] um"
    }
  }
}
set previous_east [$core xMin]
set previous_name ""
foreach column $::macro_columns {
  lassign $column name master_name units orient
  lassign $units north_unit south_unit
  if {[catch {
    set north [find_macro $block $master_name $north_unit]
    set south [find_macro $block $master_name $south_unit]
  } message]} {
    fail columns "$name: $message"
    continue
  }
  set north_box [$north getBBox]
  set south_box [$south getBBox]
  foreach inst [list $north $south] {
    if {[$inst getOrient] ne $orient} {
      fail orientation "[$inst getName] in column $name is [$inst getOrient], expected $orient"
    }
    if {([[$inst getBBox] xMin] - [$core xMin]) % $site_width != 0} {
      fail columns "[$inst getName] is off the site grid"
    }
    if {([[$inst getBBox] yMin] - [$core yMin]) % $pin_pitch != 0} {
      fail columns "[$inst getName] has its pins off the tracks"
    }
  }
  if {[$north_box yMax] != [$core yMax]} {
    fail columns "$north_unit is not flush with the north core edge"
  }
  if {[$south_box yMin] != [$core yMin]} {
    fail columns "$south_unit is not flush with the south core edge"
  }
  if {[$north_box xMin] != [$south_box xMin]} {
    fail columns "column $name is not aligned"
  }
  if {[$north_box xMin] < $previous_east} {
    fail columns "column $name is not east of $previous_name"
  }
  if {$name in {estimate_a estimate_c} && [$north_box xMin] - $previous_east >= $site_width} {
    fail columns "column $name does not abut $previous_name back to back"
  }
  set previous_east [$north_box xMax]
  set previous_name $name
}
lassign $::coefficient_macro master_name unit orient
if {[catch {set coefficient [find_macro $block $master_name $unit]} message]} {
  fail columns $message
} else {
  lassign [lane_region $block] lane_west lane_east
  set box [$coefficient getBBox]
  if {[$coefficient getOrient] ne $orient} {
    fail orientation "$unit is [$coefficient getOrient], expected $orient"
  }
  if {[$box xMin] < $lane_west || [$box xMax] > $lane_east || [$box yMax] != [$core yMax]} {
    fail columns "$unit is not at the north edge of the lane region"
  }
}
if {$failures == $before} {
  pass columns "[llength $macros] macros in their columns, R0 or MY, on the grid"
}

# Every macro has a keep-out blockage over its halo, and once the cells are
# legalized none lies within a halo.
set before $failures
foreach macro $macros {
  set keep [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= max([$keep xMin] - $halo, [$core xMin]) && [$area yMin] <= max([$keep yMin] - $halo, [$core yMin])
        && [$area xMax] >= min([$keep xMax] + $halo, [$core xMax]) && [$area yMax] >= min([$keep yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fail halo "[$macro getName] has no keep-out blockage over its halo"
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      set legal 0
      break
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$legal || [$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail halo "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if {!$legal} {
  puts "NOTE halo: cells are not legalized yet, so halo intrusion is not judged"
}
set slivers 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set next [$other getBBox]
    set gap [expr {[$next xMin] - [$box xMax]}]
    if {$gap <= 0 || $gap >= 2 * $halo || [$next yMin] >= [$box yMax] || [$box yMin] >= [$next yMax]} {
      continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$next xMin]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail halo "no blockage on the sliver between [$inst getName] and [$other getName]"
    }
    incr slivers
  }
}
if {$failures == $before} {
  pass halo "keep-outs of [setting MACRO_HALO_UM] um on [llength $macros] macros, $slivers slivers blocked[expr {$legal ? ", no cell inside" : ""}]"
}

# PIN SIDES
set before $failures
set middle_low [expr {[$die yMin] + [$die dy] / 4}]
set middle_high [expr {[$die yMax] - [$die dy] / 4}]
lassign [lane_region $block] lane_west lane_east
set sides {
  west  {s_axis_* fft_clk fft_rst_n}
  east  {m_axis_*}
  south {core_clk core_rst_n}
  north {scan_* test_mode}
}
set reserved_layers $::product_reserved_layers
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  if {$side eq ""} {
    fail pins "$name has no planned side"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {[llength $boxes] == 0} {
    fail pins "$name is not placed"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {
      [$box xMin] == [$die xMin] ? "west" :
      [$box xMax] == [$die xMax] ? "east" :
      [$box yMin] == [$die yMin] ? "south" :
      [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$found ne $side} {
      fail pins "$name is on the $found edge, planned $side"
    } elseif {$side eq "west" && ($y < $middle_low || $y > $middle_high)} {
      fail pins "$name is outside the middle half of the west edge"
    } elseif {$side eq "south" && ($x < $lane_west || $x > $lane_east)} {
      fail pins "$name is not below the lane region"
    }
    if {$layer ne "M4" && $layer ne "M6"} {
      fail pins "$name is on $layer, planned M4 or M6"
    }
  }
  incr placed_pins
}
if {$placed_pins > 0 && $failures == $before} {
  pass pins "$placed_pins signal pins on their planned sides"
}

# ROUTING LAYERS AND RESERVED TRACKS
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
  fail layers "MAX_ROUTING_LAYER is $top_layer, above M7"
}
if {[$block getMaxRoutingLayer] > $top_level} {
  fail layers "the database routes signals up to level [$block getMaxRoutingLayer], above $top_layer"
}
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
if {$above > 0} {
  fail layers "$above supply or pin shapes above $top_layer"
} else {
  pass layers "nothing above $top_layer"
}

foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail tracks "no track grid on $layer_name"
    continue
  }
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$horizontal && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      dict set obstructed [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box yMax] - [$box yMin]}]
    } elseif {!$horizontal && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]
    }
  }
  set missing 0
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index $::product_reserved_step} {
    set centre [lindex $tracks $index]
    lappend reserved $centre
    if {![dict exists $obstructed $centre] || [dict get $obstructed $centre] < $width} {
      incr missing
    }
  }
  if {$missing > 0} {
    fail tracks "$missing reserved $layer_name tracks lack a full-length obstruction"
  }
  # Supply shapes on the layer keep the minimum spacing from every reserved wire.
  set close 0
  set step [expr {[lindex $tracks $::product_reserved_step] - [lindex $tracks 0]}]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
        set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
        set index [expr {int(floor(double($low - [lindex $tracks 0]) / $step))}]
        foreach near [list $index [expr {$index + 1}]] {
          set centre [expr {[lindex $tracks 0] + $near * $step}]
          set wire_low [expr {$centre - $width / 2}]
          set wire_high [expr {$centre + $width / 2}]
          if {$high > $wire_low - $spacing && $low < $wire_high + $spacing} {
            incr close
          }
        }
      }
    }
  }
  if {$close > 0} {
    fail tracks "$close supply shapes on $layer_name within [expr {double($spacing) / $dbu}] um of a reserved wire"
  }
  if {$missing == 0 && $close == 0} {
    pass tracks "[llength $reserved] reserved $layer_name tracks obstructed and clear of supply shapes"
  }
}

# SCAN FLOPS AND CLOCK GATES
# A net reaches the test-enable port directly or through buffers only.
proc reaches_port {net port} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} {
      return 0
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return 0
}

# A reset synchronizer stage has an asynchronous reset, and its D comes from a
# tie cell or from another such stage, through buffers or inverters only.
proc async_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"}]
}
proc synchronizer_stage {inst} {
  if {![async_flop $inst]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match TIE* [[$driver getMaster] getName]] || [async_flop $driver]} {
      return 1
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

set scan_flops 0
set synchronizers 0
set plain {}
set off_enable {}
set gates 0
set open_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    incr gates
    set se [$inst findITerm SE]
    if {$se eq "NULL" || ![reaches_port [$se getNet] $test_port]} {
      lappend open_gates [$inst getName]
    }
    continue
  }
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    incr scan_flops
    if {![reaches_port [[$inst findITerm SE] getNet] $test_port]} {
      lappend off_enable [$inst getName]
    }
  } elseif {[synchronizer_stage $inst]} {
    incr synchronizers
  } else {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fail scan "[llength $plain] flops are neither scan flops nor reset synchronizer stages: [lrange $plain 0 9]"
}
if {[llength $off_enable] > 0} {
  fail scan "[llength $off_enable] scan flops have SE off $test_port: [lrange $off_enable 0 9]"
}
if {$scan_flops == 0} {
  fail scan "no scan flop"
}
if {[llength $plain] == 0 && [llength $off_enable] == 0 && $scan_flops > 0} {
  pass scan "$scan_flops scan flops on $test_port, $synchronizers reset synchronizer stages"
}
if {[llength $open_gates] > 0} {
  fail clock_gates "[llength $open_gates] clock gates with SE constant, open or off $test_port: [lrange $open_gates 0 9]"
} elseif {$gates == 0} {
  fail clock_gates "no clock gate"
} else {
  pass clock_gates "$gates clock gates with SE on $test_port"
}

# SCAN CHAINS
# Each scan_in port is followed through SI and QN to its scan_out port. A chain
# keeps one clock domain, lengths within a domain differ by at most two flops,
# every scan flop is on exactly one chain, and no chain ends on the first stage
# of a synchronizer.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
        break
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc chain_next {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] eq "NULL"
              && [llength [[$iterm getInst] getITerms]] <= 4 && [[$iterm getInst] findITerm Y] ne "NULL"} {
      # buffers that repair put on a chain link
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_next $output]
      }
    }
  }
  return $loads
}

proc chain_reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm SI] eq "NULL" && [$inst findITerm Y] ne "NULL"
        && [llength [$inst getITerms]] <= 4} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [chain_reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

set on_chain [dict create]
set chain_faults {}
set lengths [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output_port "scan_out\[$chain\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] has no net"
    continue
  }
  set net [$input getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set loads [chain_next $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      lappend chain_faults "chain $chain forks after [llength $loads] flops"
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend chain_faults "[$flop getName] is on chain [dict get $on_chain [$flop getName]] and $chain"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set domain [clock_port [$flop findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "[$flop getName] on chain $chain has no QN net"
      break
    }
  }
  if {$length == 0} {
    lappend chain_faults "chain $chain has no flops"
    continue
  }
  if {![chain_reaches_port $net $output_port]} {
    lappend chain_faults "chain $chain does not end on $output_port"
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $chain has clocks $domains"
  }
  if {[string match "*sync*" [$last getName]] && [string first {stages\[0\]} [$last getName]] >= 0} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  dict lappend lengths [lindex $domains 0] $length
}
if {[dict size $on_chain] != $scan_flops} {
  lappend chain_faults "[dict size $on_chain] flops on chains of $scan_flops scan flops"
}
dict for {domain values} $lengths {
  set values [lsort -integer $values]
  if {[lindex $values end] - [lindex $values 0] > 2} {
    lappend chain_faults "chains on $domain range from [lindex $values 0] to [lindex $values end] flops"
  }
}
if {[llength $chain_faults] > 0} {
  foreach fault [lrange $chain_faults 0 9] {
    fail chains $fault
  }
} else {
  set summary {}
  dict for {domain values} $lengths {
    lappend summary "[llength $values] on $domain ([lindex [lsort -integer $values] 0] to [lindex [lsort -integer $values] end] flops)"
  }
  pass chains "[dict size $on_chain] flops in [join $summary {, }]"
}

puts "check_floorplan: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
