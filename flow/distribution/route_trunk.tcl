# CLOCK TRUNK GUIDES
# Every trunk net's horizontal guides leave the M6 supply groups before the
# detailed route (flow/trunk_guides.tcl), because the supply vias there push
# a trunk wire down to M4 at every M5 strap.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. clock_trunk.tcl]
source [file join $flow_dir .. trunk_guides.tcl]
set block [ord::get_db_block]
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
