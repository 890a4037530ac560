# RELEASED TREE'S POST-TREE STEPS
# The released tree's script measures and pads with this folder's
# clock_tree.tcl, which it finds beside POST_CTS_TCL.
source [file join [file dirname [file normalize [info script]]] .. cts_post.tcl]

# DISTRIBUTION ROUTING RULE
# The feed and the branch nets are routed at double width and double spacing
# on M4 to M7. The rule stays clear of the reserved tracks: 0.064 um of M6 or
# M7 with its spacing fits the 0.288 um between two reserved wires.
create_ndr -name clock_distribution -spacing {M4:M7 *2} -width {M4:M7 *2}
set ndr_nets 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_(pin|branch_\d+_\d+)$} [$inst getName]]} {
    assign_ndr -ndr clock_distribution -net [[[$inst findITerm Y] getNet] getName]
    incr ndr_nets
  }
}
utl::info FLW 1033 "Double width and spacing on $ndr_nets distribution nets."
