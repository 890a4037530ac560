# START FROM THE UNITS' REGIONS
# The flow always asks global placement to start every cell at the core centre
# (-force_center_initial_place), which would undo the start that each unit
# takes in its region (flow/regions.tcl) and in the placement without pins.
# The command is wrapped here to drop that option.
if {[info procs ::global_placement_from_centre] eq ""} {
  rename ::global_placement ::global_placement_from_centre
  proc ::global_placement {args} {
    set index [lsearch -exact $args -force_center_initial_place]
    if {$index >= 0} {
      set args [lreplace $args $index $index]
    }
    uplevel 1 [list ::global_placement_from_centre {*}$args]
  }
}
