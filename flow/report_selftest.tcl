set flow_dir [file dirname [file normalize [info script]]]
foreach name {SELFTEST_DB SELFTEST_CASE SELFTEST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL selftest: $name is not set"
    exit 1
  }
}
source [file join $flow_dir product_rules.tcl]
source [file join $flow_dir clock_trunk.tcl]
read_db $::env(SELFTEST_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

proc scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Tree stages between a clock pin and its port
proc tree_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $depth < 100} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    incr depth
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      foreach candidate [$driver getITerms] {
        if {[[$candidate getMTerm] getIoType] eq "INPUT" && [[$candidate getMTerm] getSigType] eq "SIGNAL"} {
          set input $candidate
        }
      }
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $depth
}

switch $::env(SELFTEST_CASE) {
  padding {
    # An inverter is moved against the east edge of a scan flop.
    set flop ""
    set victim ""
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {$flop eq "" && [$inst isPlaced] && [scan_flop [$inst getMaster]]} {
        set flop $inst
      } elseif {$victim eq "" && [$inst isPlaced] && [string match INVx1_* $name]} {
        set victim $inst
      }
    }
    if {$flop eq "" || $victim eq ""} {
      error "no placed scan flop or inverter"
    }
    set box [$flop getBBox]
    $victim setOrient [$flop getOrient]
    $victim setLocation [$box xMax] [$box yMin]
    puts "selftest padding: [$victim getName] moved against [$flop getName]"
  }

  tracks {
    # A supply strap and a routing obstruction on a reserved M6 track, a
    # signal wire on a reserved M7 track and an M7 obstruction in an SRAM
    # master, all near the middle of the die.
    set die [$block getDieArea]
    set m6 [$tech findLayer M6]
    set tracks [[$block findTrackGrid $m6] getGridY]
    set index [expr {([llength $tracks] / 2 / $::product_reserved_step) * $::product_reserved_step}]
    set y [lindex $tracks $index]
    set half [expr {[$m6 getWidth] / 2}]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set supply ""
    foreach net [$block getNets] {
      if {[$net getSigType] eq "POWER"} {
        set supply $net
        break
      }
    }
    if {$supply eq ""} {
      error "no supply net"
    }
    set swire [odb::dbSWire_create $supply ROUTED]
    odb::dbSBox_create $swire $m6 $x [expr {$y - $half}] [expr {$x + 20000}] [expr {$y + $half}] STRIPE
    puts "selftest tracks: [$supply getName] strap on M6 at y [expr {double($y) / [$block getDbUnitsPerMicron]}] um"
    odb::dbObstruction_create $block $m6 [expr {$x - 4000}] [expr {$y - $half}] [expr {$x - 2000}] [expr {$y + $half}]
    puts "selftest tracks: obstruction on M6 at y [expr {double($y) / [$block getDbUnitsPerMicron]}] um"

    set m7 [$tech findLayer M7]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set index [expr {([llength $tracks] / 2 / $::product_reserved_step) * $::product_reserved_step}]
    set x [lindex $tracks $index]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    set net [odb::dbNet_create $block selftest_track]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 20000}]
    $encoder end
    puts "selftest tracks: net selftest_track on M7 at x [expr {double($x) / [$block getDbUnitsPerMicron]}] um"
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        odb::dbBox_create $master $m7 0 0 [$master getWidth] 1000
        puts "selftest tracks: M7 obstruction across [$master getName]"
        break
      }
    }
  }

  trunk {
    # M2 wire as long as the whole trunk is added to one trunk net, which
    # halves the share on the trunk layers.
    set trunk {}
    foreach port [clock_ports $block] {
      set network [clock_network $block $port]
      foreach net [dict get $network nets] {
        if {$net ni [dict get $network leaves]} {
          lappend trunk $net
        }
      }
    }
    set total 0
    set target ""
    set source none
    foreach net $trunk {
      lassign [net_layer_lengths $net] net_source lengths
      if {$net_source ne "none" && $target eq ""} {
        set target $net
        set source $net_source
      }
      dict for {layer length} $lengths {
        incr total $length
      }
    }
    if {$target eq "" || $total == 0} {
      error "no routed trunk net to add wire to"
    }
    set m2 [$tech findLayer M2]
    set die [$block getDieArea]
    set span [expr {[$die dx] / 2}]
    set x [expr {[$die xMin] + [$die dx] / 4}]
    set row [expr {[$die yMin] + 10000}]
    if {$source eq "wire"} {
      set encoder [odb::dbWireEncoder]
      $encoder append [$target getWire]
      for {set added 0} {$added < $total} {incr added $span} {
        $encoder newPath $m2 ROUTED
        $encoder addPoint $x $row
        $encoder addPoint [expr {$x + $span}] $row
        incr row 1000
      }
      $encoder end
    } else {
      for {set added 0} {$added < $total} {incr added $span} {
        odb::dbGuide_create $target $m2 $m2 [odb::new_Rect $x $row [expr {$x + $span + 1000}] [expr {$row + 1000}]] 0
        incr row 1000
      }
    }
    puts "selftest trunk: [expr {$total / 1000}] um of M2 $source added to [$target getName]"
  }

  vt {
    # Low-VT twins replace RVT and LVT cells until SLVT is 35% of the cells.
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      } else {
        lappend cells $inst
      }
    }
    set wanted [expr {int(0.35 * ($slvt + [llength $cells])) - $slvt}]
    set swapped 0
    foreach inst $cells {
      if {$swapped >= $wanted} {
        break
      }
      regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    if {$swapped < $wanted} {
      error "only $swapped of $wanted cells could be swapped to SLVT"
    }
    puts "selftest vt: $swapped cells swapped to SLVT"
  }

  clock {
    # Sixteen buffers ahead of one register clock pin give that register a
    # late clock. The SRAM deepest in the tree is moved onto the port net,
    # which gives it an early one.
    set network [clock_network $block core_clk]
    set register ""
    set sram ""
    set sram_depth -1
    foreach sink [dict get $network sinks] {
      set iterm [lindex $sink 0]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set depth [tree_depth $iterm]
        if {$depth > $sram_depth} {
          set sram $iterm
          set sram_depth $depth
        }
      } elseif {$register eq ""} {
        set register $iterm
      }
    }
    if {$register eq "" || $sram eq ""} {
      error "core_clk has no register or no SRAM sink"
    }
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set location [[$register getInst] getLocation]
    set net [$register getNet]
    $register disconnect
    for {set stage 0} {$stage < 16} {incr stage} {
      set inst [odb::dbInst_create $block $buffer selftest_delay_$stage]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block selftest_delay_net_$stage]
      [$inst findITerm Y] connect $net
    }
    $register connect $net
    puts "selftest clock: 16 buffers ahead of [$register getName]"

    set port_net [[$block findBTerm core_clk] getNet]
    $sram disconnect
    $sram connect $port_net
    puts "selftest clock: [$sram getName] moved onto [$port_net getName] from $sram_depth stages down"
  }

  default {
    error "unknown case $::env(SELFTEST_CASE)"
  }
}

write_db $::env(SELFTEST_OUT)
