# CLOCK TREE AFTER THE BUILDER
# The tree is measured at SS with placement parasitics, clock wires on M5 as
# it was built. Arrivals are in ps.
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] clock_trunk.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] clock_tree.tcl]
set ::clock_tree_built 1
source $::env(CIMBALOM_SDC)
estimate_parasitics -placement

# BRANCH BALANCE
# Branches of the core clock differ by the length of their wires. Delay cells
# bring the subtrees below every net of the tree to the latest of them, and
# each SRAM ahead of its registers by the lead target. Global route measures
# them again (flow/clock_balance.tcl).
set step $::env(CLOCK_DELAY_STEP)
set pad_step $::env(CLOCK_PAD_STEP)
set delay_cell $::env(SRAM_CLOCK_DELAY_CELL)
set window [expr {0.7 * $step}]
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set padded [tree_pad_round [tree_hub] $pad_step $window $delay_cell]
  utl::info FLW 987 "Padding round $round: $padded inputs changed."
  if {$padded == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  if {[tree_sram_round $round $::env(SRAM_CLOCK_LEAD) $window $step $delay_cell] == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
tree_report "Tree stage"

# SRAM INPUT HOLD CELLS
# A chain of up to three hold buffers in front of each SRAM input whose hold
# slack is under the margin with the tree built. The slack is the worst of
# both corners, which is FF here, and a buffer adds about 15 ps there.
# Routing took up to 21 ps from these paths at FF against the global-route
# estimate, more than the repair margin.
set hold_cell [[ord::get_db] findMaster $::env(SRAM_HOLD_CELL)]
set hold_cell_delay 15.0
set hold_cells 0
set hold_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin_name] slack_min]
    if {![string is double -strict $slack] || $slack >= $::env(SRAM_HOLD_MARGIN)} {
      continue
    }
    set count [expr {min(3, max(1, int(ceil(($::env(SRAM_HOLD_MARGIN) - $slack) / $hold_cell_delay))))}]
    set box [$iterm getBBox]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block $hold_cell "sram_hold_$hold_cells"]
      set delayed [odb::dbNet_create $block "sram_hold_${hold_cells}_net"]
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $delayed
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      set net $delayed
      incr hold_cells
    }
    $iterm connect $net
    incr hold_inputs
  }
}
utl::info FLW 949 "$hold_cells hold cells in front of $hold_inputs SRAM inputs."

# SCAN INPUT BUFFERS
# The chains are stitched after port buffering, so each scan input gets its
# buffer here, next to the pin.
set port_buffer [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)]
foreach port [$block getBTerms] {
  if {![string match "scan_in*" [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set sinks [$net getITerms]
  set first_sink [[lindex $sinks 0] getInst]
  if {[llength $sinks] == 1 && [string match "BUF*" [[$first_sink getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} [$port getName] _ suffix
  set name "input_[string trimright $suffix _]"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 950 "[$port getName] buffered by $name."
}
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR AFTER THE TREE

# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before repair.
set ::clock_tree_built 1
source $::env(CIMBALOM_SDC)
estimate_parasitics -placement
repair_timing_helper

source $::env(PRODUCT_RULES_TCL)
product_placement_padding
detailed_placement
check_placement -verbose
global_connect
