# STAGE TIMING IN A SIGN-OFF MODE

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(REPORT_MODE)
set ::SIGNOFF_MODE $mode
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

# From the clock tree on, clocks are propagated and port budgets follow the tree.
set stage [file tail $::env(CHECK_DB)]
if {[regexp {^[456]_} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: a database with detailed wires is extracted with the platform's
# rules, as the flow's ECO stages read it; a global route is estimated from
# its guides, and a placement from its pins.
set block [ord::get_db_block]
set detailed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set detailed 1
    break
  }
}
if {$detailed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/$::env(REPORT_NAME)_$mode.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted from the detailed wires"
} elseif {[regexp {^[56]_} $stage]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set report $::env(REPORTS_DIR)/$::env(REPORT_NAME)_$mode.rpt
set channel [open $report w]
puts $channel "parasitics $parasitics"
close $channel
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
set channel [open $report a]
puts $channel "violating endpoints [sta::endpoint_violation_count max]"
close $channel
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 >> $report
utl::info FLW 981 "Timing in $mode: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps worst setup slack, parasitics $parasitics, report $report."
