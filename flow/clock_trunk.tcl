# CLOCK NETWORK

set ::clock_trunk_target 95.0         ;# percent of trunk length on the trunk layers

# Register and SRAM clock pins are the sinks. A clock gate passes the clock on
# from CLK to GCLK, so it belongs to the tree and is no sink.
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin eq "clk"}]
  }
  return [expr {$pin eq "CLK" && [$master findMTerm GCLK] eq "NULL"}]
}

# The output a clock stage drives from this input, or NULL when the cell is
# not a buffer, an inverter or the clock input of a clock gate.
proc clock_stage_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return NULL
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      return NULL
    }
    return [$inst findITerm GCLK]
  }
  set inputs 0
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {$inputs != 1 || [llength $outputs] != 1} {
    return NULL
  }
  return [$inst findITerm [lindex $outputs 0]]
}

# Walks the tree from a clock port. Returns a dict with the nets in the order
# found, the leaf nets (those driving a sink directly), the sinks as
# {iterm inverted} pairs, the dummy loads (tree cells with their output open,
# which the tree builder adds to balance loads) and the other loads the clock
# reaches.
proc clock_network {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port has no net"
  }
  set nets {}
  set leaves {}
  set sinks {}
  set dummies {}
  set others {}
  set seen [dict create]
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lappend nets $net
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[clock_sink $iterm]} {
        lappend sinks [list $iterm $inverted]
        set leaf 1
        continue
      }
      set output [clock_stage_output $iterm]
      if {$output eq "NULL"} {
        lappend others $iterm
        continue
      }
      if {[$output getNet] eq "NULL"} {
        lappend dummies $iterm
        continue
      }
      set flip [string match INV* [[[$iterm getInst] getMaster] getName]]
      lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return [dict create nets $nets leaves $leaves sinks $sinks dummies $dummies others $others]
}

# Input ports whose nets reach register or SRAM clock pins
proc clock_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [dict get [clock_network $block [$bterm getName]] sinks]] > 0} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# WIRE LENGTH PER LAYER

# Detailed wires when the net has them, else the global-route guides. A guide
# covers whole gcells, so its length along the route is the long side less
# the short one. Returns {source {layer length ...}} in database units.
proc net_layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          dict incr lengths [[$path_shape cget -layer] getName] [$shape getLength]
        }
      }
    }
    return [list wire $lengths]
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    foreach guide $guides {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {abs([$box dx] - [$box dy])}]
    }
    return [list guide $lengths]
  }
  return [list none $lengths]
}

# TRUNK SHARE

# Prints the trunk figures of the clocks on the given ports and judges the
# share with the pass and fail procs of the calling report. The trunk is every
# clock net that drives no sink directly, from the port through the buffers
# and gates above the leaves.
proc clock_trunk_check {block ports} {
  set tech [$block getTech]
  lassign $::product_clock_trunk_layers low_name high_name
  set low [[$tech findLayer $low_name] getRoutingLevel]
  set high [[$tech findLayer $high_name] getRoutingLevel]
  set dbu [$block getDbUnitsPerMicron]

  set trunk {}
  set port_nets {}
  foreach port $ports {
    set network [clock_network $block $port]
    set trunk_count 0
    foreach net [dict get $network nets] {
      if {$net ni [dict get $network leaves]} {
        lappend trunk $net
        incr trunk_count
      }
    }
    puts [format "      trunk %s: %d nets, %d leaf nets, %d sinks" $port $trunk_count \
      [llength [dict get $network leaves]] [llength [dict get $network sinks]]]
    lappend port_nets $port $trunk_count
  }

  set layer_lengths [dict create]
  set sources [dict create wire 0 guide 0 none 0]
  set unrouted {}
  foreach net $trunk {
    lassign [net_layer_lengths $net] source lengths
    dict incr sources $source
    if {$source eq "none"} {
      lappend unrouted [$net getName]
    }
    dict for {layer length} $lengths {
      dict incr layer_lengths $layer $length
    }
  }

  set total 0
  set on_trunk_layers 0
  dict for {name length} $layer_lengths {
    incr total $length
    set level [[$tech findLayer $name] getRoutingLevel]
    if {$level >= $low && $level <= $high} {
      incr on_trunk_layers $length
    }
  }
  set breakdown {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $layer_lengths $name] && [dict get $layer_lengths $name] > 0} {
      set length [dict get $layer_lengths $name]
      lappend breakdown [format "%s %.1f um (%.1f%%)" $name [expr {double($length) / $dbu}] [expr {100.0 * $length / $total}]]
    }
  }
  puts [format "      trunk wires: %d nets detailed, %d from global-route guides, %d unrouted" \
    [dict get $sources wire] [dict get $sources guide] [dict get $sources none]]
  puts "      trunk length per layer: [join $breakdown {, }]"

  # Figures as judged below, for reports that tabulate them
  set ::clock_trunk_figures [dict create ports $port_nets nets [llength $trunk] unrouted [llength $unrouted] \
    guides [dict get $sources guide] total $total on_layers $on_trunk_layers lengths $layer_lengths]

  if {[llength $trunk] == 0 || $total == 0} {
    fail trunk "no routed trunk wire or guide to measure"
    return
  }
  set share [expr {100.0 * $on_trunk_layers / $total}]
  set summary [format "%.2f%% of %.1f um on %s to %s over %d nets, target %.0f%%" $share \
    [expr {double($total) / $dbu}] $low_name $high_name [llength $trunk] $::clock_trunk_target]
  if {[llength $unrouted] > 0} {
    fail trunk "[llength $unrouted] trunk nets unrouted, for example [lindex $unrouted 0] ($summary)"
  } elseif {$share < $::clock_trunk_target} {
    fail trunk $summary
  } else {
    pass trunk $summary
  }
}
