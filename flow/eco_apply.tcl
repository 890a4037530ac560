# APPLY THE ECO SWAPS

# Reads the routed and filled database afresh, with the router's patches,
# swaps the masters that flow/eco.tcl chose (same footprint and pins, so no
# wire moves) and writes 5_4_eco.odb. No extraction runs here: it would drop
# the patches again.
source $::env(SCRIPTS_DIR)/load.tcl
set input_odb [expr {[info exists ::env(ECO_INPUT_ODB)] ? $::env(ECO_INPUT_ODB) : "5_3_fillcell.odb"}]
set input_sdc [expr {[info exists ::env(ECO_INPUT_SDC)] ? $::env(ECO_INPUT_SDC) : "5_route.sdc"}]
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
load_design $input_odb $input_sdc
set block [ord::get_db_block]
set in [open $::env(RESULTS_DIR)/$stem.swaps]
set count 0
while {[gets $in line] >= 0} {
  if {[llength $line] != 2} {
    utl::error FLW 970 "Unreadable line in $stem.swaps: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 971 "No instance or master for the swap $line."
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster $master
    incr count
  }
}
close $in
utl::info FLW 972 "$count swaps applied to the routed database."
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc
