# ROOT-GATED CLOCK DOMAINS
# For each root clock gate: its registers, their bounding box (all and the
# 5th to 95th percentile), their centroid, the gate's distance from it, and
# the buffer levels from the gate to the registers.

if {![info exists ::env(REPORT_DB)] || ![file readable $::env(REPORT_DB)]} {
  puts "FAIL input: no readable database in REPORT_DB"
  exit 1
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(($fraction) * ([llength $sorted] - 1))}]]
}

# Registers below a net, through buffers and inverters: {inst level} pairs
proc domain_registers {net level} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[domain_registers [$output getNet] [expr {$level + 1}]]
        }
      }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
      lappend found [list $inst $level]
    }
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]] && [string match "*_gate/u_cell" [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  puts "FAIL input: no root clock gate in [file tail $::env(REPORT_DB)]"
  exit 1
}

puts [format "%-32s %6s %-23s %-23s %-15s %8s %6s" gate registers "box (um)" "box 5-95% (um)" "centroid (um)" "gate off" levels]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    puts "FAIL [$gate getName]: no output net"
    continue
  }
  set xs {}
  set ys {}
  set levels {}
  foreach entry [domain_registers $net 0] {
    lassign $entry register level
    set box [$register getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend levels $level
  }
  set count [llength $xs]
  if {$count == 0} {
    puts "FAIL [$gate getName]: no register"
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set box [$gate getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set levels [lsort -integer $levels]
  puts [format "%-32s %6d %5.0f-%-5.0f %5.0f-%-5.0f %5.0f-%-5.0f %5.0f-%-5.0f %6.1f %6.1f %8.1f %2d-%-2d" \
    [$gate getName] $count [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] \
    [percentile $xs 0.05] [percentile $xs 0.95] [percentile $ys 0.05] [percentile $ys 0.95] \
    $cx $cy [expr {abs($gx - $cx) + abs($gy - $cy)}] [lindex $levels 0] [lindex $levels end]]
}
