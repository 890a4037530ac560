source $::env(PRODUCT_RULES_TCL)
product_placement_padding
