# TIMING ECO ON THE ROUTED DATABASE

# The routed database is extracted at both corners, the remaining setup and
# hold misses are repaired, and only the nets that repair touched are routed
# again. The result replaces 5_route.odb; 5_3_fillcell.odb keeps the state
# before the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CIMBALOM_SDC)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
remove_fillers
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10

source $::env(PRODUCT_RULES_TCL)
product_placement_padding
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# ROUTING OF THE TOUCHED NETS
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
