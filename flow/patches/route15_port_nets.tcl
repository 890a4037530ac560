# NET NAMES AT THE PORT BUFFERS OF ROUTE-15'S LAST ROUTED ECO
#
# The last routed ECO of 8c2b82c (flow/eco_route.tcl, make eco-last) moved
# each buffered output port to a new net and left the port's name on the
# net before the buffer when that net carried it, so the written netlist
# gave such a port two drivers (scan_out[0], [10], [11] and [12] on
# route-15). Later commits give the port's side the name; this patch
# renames the nets of a database written by 8c2b82c the same way, without
# touching a wire. It is not part of the build: route-15 was patched by
#
#   PATCH_DB=build/flow/results/asap7/cimbalom_mud/base/5_10_eco_route.odb \
#     openroad -no_splash -exit flow/patches/route15_port_nets.tcl
#
# which rewrites PATCH_DB in place, and then make finish.
read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {![string match "output_*" [$inst getName]]} {
    continue
  }
  set before [[$inst findITerm A] getNet]
  set after [[$inst findITerm Y] getNet]
  foreach port [$after getBTerms] {
    if {[$before getName] eq [$port getName]} {
      $before rename "[$inst getName]_in"
      $after rename [$port getName]
      puts "[$port getName]: the port's net takes its name; the net before [$inst getName] is [$before getName]"
      incr renamed
    }
  }
}
puts "$renamed port nets renamed"
write_db $::env(PATCH_DB)
