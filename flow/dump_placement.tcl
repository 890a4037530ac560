set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir product_rules.tcl]
source [file join $flow_dir clock_trunk.tcl]
read_db $::env(PLOT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PLOT_TEXT) w]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# DIE AND INSTANCES
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  }
  puts $out "$kind [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# CLOCK TRUNK WIRES
lassign $::product_clock_trunk_layers low_name high_name
set low [[$tech findLayer $low_name] getRoutingLevel]
set high [[$tech findLayer $high_name] getRoutingLevel]

set trunk {}
foreach port [clock_ports $block] {
  set network [clock_network $block $port]
  foreach net [dict get $network nets] {
    if {$net ni [dict get $network leaves]} {
      lappend trunk $net
    }
  }
}

set routed 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set guided 0
foreach net $trunk {
  # The feed and the branch nets of the core clock's distribution are drawn apart.
  set kind trunk
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^clk_core_(pin|branch_\d+_\d+)$} [[$driver getInst] getName]]} {
    set kind distribution
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # Before detailed routing the global route's guides stand in for wires.
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      set band [expr {$level >= $low && $level <= $high ? "on" : "off"}]
      set box [$guide getBox]
      puts $out "$kind [$layer getName] $level $band [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      set guided 1
    }
    continue
  }
  incr routed
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$path_shape cget -layer]
      set level [$layer getRoutingLevel]
      set band [expr {$level >= $low && $level <= $high ? "on" : "off"}]
      puts $out "$kind [$layer getName] $level $band [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]"
    }
  }
}
puts $out "trunk_nets [llength $trunk] $routed"
close $out
exit
