# LEGALIZATION PADDING FOR ROUTING REPAIR
source $::env(PRODUCT_RULES_TCL)
product_placement_padding

# LEGALIZER REACH
# repair_design puts long-wire repeaters along the global route, and one can
# land over a row of macros wider than the legalizer's default reach (500
# sites, 27 um), which stops the stage with DPL-0036 (route-15: two writer
# repeaters). The stage's legalizations reach 100 um in x and 50 um in y.
# The legalizer searches outward from each cell, so the wider reach only
# matters for a cell with no free site within the default one.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {100 50}
    }
    uplevel 1 [list stock_detailed_placement {*}$args]
  }
}
