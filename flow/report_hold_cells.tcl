# HOLD CELLS BY CAUSE
# Each hold cell (repair's hold*, the tree stage's sram_hold_*) is followed
# through later hold cells to the pins it delays: an SRAM input, a scan input
# (SI) or any other register input.

if {![info exists ::env(REPORT_DB)] || ![file readable $::env(REPORT_DB)]} {
  puts "FAIL input: no readable database in REPORT_DB"
  exit 1
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

proc hold_cell {inst} {
  return [regexp {^(hold|sram_hold_)[0-9]} [lindex [split [$inst getName] "/"] end]]
}

# End pins behind a hold cell, through further hold cells
proc end_pins {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[hold_cell [$iterm getInst]]} {
        lappend pins {*}[end_pins [$iterm getInst]]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set counts [dict create sram 0 scan 0 functional 0 unloaded 0]
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  set pins [end_pins $inst]
  set cause unloaded
  foreach pin $pins {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set cause sram
      break
    } elseif {[[$pin getMTerm] getName] eq "SI"} {
      set cause scan
    } elseif {$cause ne "scan"} {
      set cause functional
    }
  }
  dict incr counts $cause
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "hold cells %d: SRAM inputs %d, scan inputs %d, functional %d, unloaded %d" $total \
  [dict get $counts sram] [dict get $counts scan] [dict get $counts functional] [dict get $counts unloaded]]
if {[dict get $counts unloaded] > 0} {
  puts "FAIL [dict get $counts unloaded] hold cells drive nothing"
  exit 1
}
