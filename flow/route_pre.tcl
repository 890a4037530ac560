# LEGALIZATION PADDING FOR ROUTING REPAIR
source $::env(PRODUCT_RULES_TCL)
product_placement_padding
