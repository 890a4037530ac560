# SETUP REPAIR AT PLACEMENT

# Placed timing is judged on this database, so setup paths are repaired here
# and the cells legalized again with the product padding.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

source $::env(PRODUCT_RULES_TCL)
product_placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 >> $report
utl::info FLW 980 "Placed timing in $report."

# Cells and area per unit, by the first level of the instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit (top)
  }
  dict incr cells $unit
  set previous [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
  dict set area $unit [expr {$previous + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $::env(REPORTS_DIR)/3_place_units.rpt w]
puts $report [format "%-40s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-40s %8d %10.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
}
close $report
