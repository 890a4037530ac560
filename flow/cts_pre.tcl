# CLOCK TREE SETUP

# Trunk wires are estimated on M5, the lowest trunk layer, in place of the
# platform's mixed-layer clock resistance.
set_wire_rc -clock -layer M5

source $::env(PRODUCT_RULES_TCL)
product_placement_padding
