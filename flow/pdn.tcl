# POWER GRID

# Sizing at the 2% limit (12.6 mV per rail at SS) over a 256x256 macro, which
# draws 7 mW on 2,790 um2 (4 uA/um2, the densest load in the block):
#   M7  groups of sixteen 0.032 um wires (eight per net) every 6.4 um, fed from
#       the chip's M8 every 20 um of height;
#   M6  groups of eight wires (four per net) every 6.4 um carry each M5 strap to
#       the M7 groups;
#   M5  0.216 um straps every 5.4 um, over the cells and over each SRAM, tied
#       to M6 every 6.4 um;
#   M1 and M2 rails between M5 straps.
# With one M5 strap per net across a 16.72 um SRAM and half these M6 and M7
# wires, the grid analysis of the placed database read 20.6 mV on VDD and
# 24.3 mV on VSS at the coefficient SRAM, M6 and M7 two thirds of it; with
# these, 9.4 and 9.0 mV (run ir-1 in runs/).
# pdngen cuts a core M5 strap that touches a macro halo for the height of the
# macro row, so at some macro edges the M1 and M2 rails were fed from one end
# only, over up to 10.9 um. A leaf clock buffer at such a rail end read 21.7 mV
# on VDD in route-6, 79% of it in the rail. Core straps every 5.4 um keep every
# one-sided rail under 5.5 um (ir-2 in runs/).
# M6 and M7 straps are minimum-width wires on free tracks, because a wider
# strap does not fit between two reserved tracks. pdngen can neither place them
# on tracks next to an obstruction nor via them, so flow/pdn_straps.tcl draws
# them after pdngen.

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRIDS
# Each SRAM's M4 supply pins reach the M5 straps that cross it.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.216 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
