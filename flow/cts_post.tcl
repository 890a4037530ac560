# TIMING REPAIR AFTER THE TREE

# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before repair.
set ::clock_tree_built 1
source $::env(CIMBALOM_SDC)
estimate_parasitics -placement
repair_timing_helper

source $::env(PRODUCT_RULES_TCL)
product_placement_padding
detailed_placement
check_placement -verbose
global_connect
