# CLOCK TRUNK WIRING BELOW THE TRUNK LAYERS
# Lists each trunk net's wire length under the trunk layers, worst first,
# and sums it by the segment of the tree that the driver's name gives.

set flow_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(REPORT_DB)] || ![file readable $::env(REPORT_DB)]} {
  puts "FAIL input: no readable database in REPORT_DB"
  exit 1
}
source [file join $flow_dir product_rules.tcl]
source [file join $flow_dir clock_trunk.tcl]
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [ord::get_db_tech]
lassign $::product_clock_trunk_layers low_name high_name
set low [[$tech findLayer $low_name] getRoutingLevel]
set high [[$tech findLayer $high_name] getRoutingLevel]
set listed [expr {[info exists ::env(REPORT_TRUNK_NETS)] ? $::env(REPORT_TRUNK_NETS) : 25}]

set trunk {}
foreach port [clock_ports $block] {
  set network [clock_network $block $port]
  foreach net [dict get $network nets] {
    if {$net ni [dict get $network leaves]} {
      lappend trunk $net
    }
  }
}
if {[llength $trunk] == 0} {
  puts "FAIL trunk: no trunk nets found"
  exit 1
}

# Segment of the tree, from the driving cell's name
proc segment {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return port
  }
  set name [[$driver getInst] getName]
  foreach {pattern label} {
    *_pin pin *_feed_* feed clk_core_branch_* branch *_line_* line clk_core_copy_* copy *gate* gate
    *_l1_* level1 *_l2_* level2 *_l3_* level3
    *_pad_* delay *sram* sram clkbuf* builder
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return other
}

set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set rows {}
set total 0.0
set below 0.0
set unrouted 0
array set by_segment {}
array set segment_total {}
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set net_total 0.0
  set net_below 0.0
  set layers {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$path_shape cget -layer]
      set level [$layer getRoutingLevel]
      set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
      set net_total [expr {$net_total + $length}]
      if {$level < $low || $level > $high} {
        set net_below [expr {$net_below + $length}]
        dict incr layers [$layer getName]
      }
    }
  }
  set label [segment $net]
  set total [expr {$total + $net_total}]
  set below [expr {$below + $net_below}]
  if {![info exists by_segment($label)]} {
    set by_segment($label) 0.0
    set segment_total($label) 0.0
  }
  set by_segment($label) [expr {$by_segment($label) + $net_below}]
  set segment_total($label) [expr {$segment_total($label) + $net_total}]
  lappend rows [list [$net getName] $label $net_below $net_total [llength [$net getITerms]] $layers]
}
if {$unrouted > 0} {
  puts "FAIL trunk: $unrouted trunk nets have no detailed wire"
  exit 1
}

puts [format "trunk: %d nets, %.1f um, %.1f um (%.2f%%) below %s" [llength $trunk] $total $below \
  [expr {100.0 * $below / $total}] $low_name]
puts "by segment: below $low_name / all, um"
foreach label [lsort [array names by_segment]] {
  puts [format "  %-8s %8.1f / %8.1f" $label $by_segment($label) $segment_total($label)]
}
puts "worst $listed nets: below $low_name / all um, pins, shapes below by layer"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 [expr {$listed - 1}]] {
  lassign $row name label net_below net_total pins layers
  puts [format "  %-48s %-8s %7.1f / %7.1f  %4d  %s" $name $label $net_below $net_total $pins $layers]
}
