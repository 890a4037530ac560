# CLOCK BALANCE ON GLOBAL ROUTES
# Run on the tree stage's result, in a session of its own, ahead of the
# global route stage. The pads and the SRAM delay cells are set again from a
# global route of the tree as built, each round routing the changed nets
# incrementally, and the database is written back. The stage then routes it
# afresh: in the stage's own session, repair after a second global route
# stopped with EST-0104 (inconsistent parasitics state).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_trunk.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] clock_tree.tcl]
source $::env(PRODUCT_RULES_TCL)
product_placement_padding
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

set step $::env(CLOCK_DELAY_STEP)
set pad_step $::env(CLOCK_PAD_STEP)
set delay_cell $::env(SRAM_CLOCK_DELAY_CELL)
set window [expr {0.7 * $step}]
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  global_route -start_incremental
  set padded [tree_pad_round [tree_hub] $pad_step $window $delay_cell]
  utl::info FLW 987 "Global route padding round $round: $padded inputs changed."
  if {$padded > 0} {
    detailed_placement
  }
  global_route -end_incremental
  if {$padded == 0} {
    break
  }
  estimate_parasitics -global_routing
}
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  global_route -start_incremental
  set changed [tree_sram_round $round $::env(SRAM_CLOCK_LEAD) $window $step $delay_cell]
  if {$changed > 0} {
    detailed_placement
  }
  global_route -end_incremental
  if {$changed == 0} {
    break
  }
  estimate_parasitics -global_routing
}
tree_report "Global route"

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
