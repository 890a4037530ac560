set slvt_limit 28.0                   ;# percent of standard cells
set failures 0
proc fail {category message} {
  incr ::failures
  puts "FAIL $category: $message"
}

if {[catch {
  if {![info exists ::env(REPORT_DB)] || ![file readable $::env(REPORT_DB)]} {
    error "no readable database in REPORT_DB"
  }
  read_db $::env(REPORT_DB)
  set block [ord::get_db_block]
  puts "report_vt: $::env(REPORT_DB)"

  # COUNT BY FLAVOUR
  # Taps, fillers and decaps are physical only and stay out of the count.
  set counts [dict create SL 0 L 0 R 0]
  set unknown [dict create]
  set physical 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* $name]
        || [string match FILLER* $name] || [string match DECAP* $name]} {
      incr physical
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr unknown $name
    }
  }
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  if {$total == 0} {
    error "no standard cell found"
  }

  puts [format "      %-6s %8s %8s" flavour cells share]
  foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "      %-6s %8d %7.2f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  puts [format "      %-6s %8d" total $total]
  puts "      left out: $physical tap, filler and decap cells, $macros macros"

  set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
  if {[dict size $unknown] > 0} {
    fail vt "[dict size $unknown] masters have no ASAP7 VT suffix: [lrange [dict keys $unknown] 0 4]"
  }
  if {$slvt_share > $slvt_limit} {
    fail vt [format "SLVT is %.2f%% of %d cells, limit %.0f%%" $slvt_share $total $slvt_limit]
  } else {
    puts [format "PASS vt: SLVT is %.2f%% of %d cells, limit %.0f%%" $slvt_share $total $slvt_limit]
  }
} message]} {
  fail report $message
}

if {$failures > 0} {
  puts "FAIL report_vt: $failures [expr {$failures == 1 ? "failure" : "failures"}]"
  exit 1
}
puts "PASS report_vt: SLVT share within its limit"
exit 0
