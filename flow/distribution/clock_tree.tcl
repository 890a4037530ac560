# RELEASED TREE'S PROCS
source [file join [file dirname [file normalize [info script]]] .. clock_tree.tcl]

# PROCS REPLACED FOR THE DISTRIBUTION

# Clock arrivals (ps) by branch: the mean of the registers below each
# register branch, and for each SRAM its clock and the mean of the registers
# that drive its inputs. Returns {register_means sram_figures}.
proc tree_measure {} {
  set arrivals [dict create]
  set branch_sinks [dict create]
  foreach key [tree_keys] {
    set sinks [tree_branch_sinks $key]
    dict set branch_sinks $key $sinks
    foreach iterm $sinks {
      dict set arrivals $iterm [tree_arrival $iterm]
    }
  }
  set means [dict create]
  set srams [dict create]
  dict for {key sinks} $branch_sinks {
    if {[string match "sram_*" $key]} {
      set sram [[lindex $sinks 0] getInst]
      if {![info exists ::tree_sram_drivers] || ![dict exists $::tree_sram_drivers $key]} {
        dict set ::tree_sram_drivers $key [tree_driving_registers $sram]
      }
      set values {}
      foreach iterm [dict get $::tree_sram_drivers $key] {
        if {![dict exists $arrivals $iterm]} {
          dict set arrivals $iterm [tree_arrival $iterm]
        }
        if {[dict get $arrivals $iterm] ne ""} {
          lappend values [dict get $arrivals $iterm]
        }
      }
      if {[llength $values] == 0} {
        utl::error FLW 1034 "No register that drives [$sram getName] has a clock arrival."
      }
      dict set srams $key [list [dict get $arrivals [lindex $sinks 0]] [tree_mean $values] [llength $values]]
    } else {
      set values {}
      foreach iterm $sinks {
        if {![[[$iterm getInst] getMaster] isBlock] && [dict get $arrivals $iterm] ne ""} {
          lappend values [dict get $arrivals $iterm]
        }
      }
      dict set means $key [tree_mean $values]
    }
  }
  return [list $means $srams]
}

# The net below which the branches are balanced: the pin buffer's output
proc tree_hub {} {
  set pin_cell [[ord::get_db_block] findInst clk_core_pin]
  if {$pin_cell ne "NULL"} {
    return [tree_output $pin_cell]
  }
  set last ""
  set highest -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_core_feed_(\d+)$} [$inst getName] -> number] && $number > $highest} {
      set highest $number
      set last $inst
    }
  }
  return [tree_output $last]
}

# One round of SRAM leads: each SRAM is brought to lead its registers by
# the target with delay cells at the head of its line. Returns the number of
# SRAMs changed.
proc tree_sram_round {round lead_target lead_window step master} {
  lassign [tree_measure] means srams
  set changed 0
  dict for {key figures} $srams {
    lassign $figures arrival mean count
    set lead [expr {$mean - $arrival}]
    set cells [llength [tree_delay_cells $key]]
    set change 0
    if {abs($lead - $lead_target) > $lead_window} {
      set change [expr {int(round(($lead - $lead_target) / $step))}]
      set change [expr {min(max($change, -$cells), $::env(SRAM_CLOCK_DELAY_MAX) - $cells)}]
    }
    utl::info FLW 988 [format "SRAM round %d: %s clock at %.1f ps, %.1f ps ahead of its %d registers, %d delay cells%s." \
      $round $key $arrival $lead $count $cells [expr {$change != 0 ? ", [expr {$change > 0 ? "+" : ""}]$change" : ""}]]
    if {$change > 0} {
      tree_add_delay $key $master $change
      incr changed
    } elseif {$change < 0} {
      tree_remove_delay $key [expr {-$change}]
      incr changed
    }
  }
  return $changed
}

# SUBTREE PADDING
# Below the hub, the children of every core clock net are brought to the
# latest register arrival of their latest sibling by delay cells in front of
# them (clk_core_pad_N). Flops and SRAM lines are never padded, and the SRAMs
# are left out of the arrivals.

# Sum, count and latest of register arrivals below a net, and the same for every
# tree cell input on the way, into the dict named by stats_name
proc tree_subtree {net stats_name} {
  upvar 1 $stats_name stats
  set sum 0.0
  set count 0
  set latest ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[clock_sink $iterm]} {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set arrival [tree_arrival $iterm]
        if {$arrival ne ""} {
          set sum [expr {$sum + $arrival}]
          incr count
          set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        }
      }
      continue
    }
    set output [clock_stage_output $iterm]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [tree_subtree [$output getNet] stats] child_sum child_count child_latest
    dict set stats $iterm [list $child_sum $child_count $child_latest]
    set sum [expr {$sum + $child_sum}]
    incr count $child_count
    if {$child_latest ne ""} {
      set latest [expr {$latest eq "" ? $child_latest : max($latest, $child_latest)}]
    }
  }
  return [list $sum $count $latest]
}

# One padding pass from the hub net. A child more than the window off the
# latest of its unpadded siblings gets pads for the difference. Returns the number of inputs changed.
proc tree_pad_round {hub step window master} {
  if {![info exists ::tree_pad_number]} {
    set ::tree_pad_number 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^clk_core_pad_(\d+)$} [$inst getName] -> number]} {
        set ::tree_pad_number [expr {max($::tree_pad_number, $number + 1)}]
      }
    }
  }
  set stats [dict create]
  tree_subtree $hub stats
  # siblings: the tree inputs on the same net, past any pads
  set groups [dict create]
  dict for {iterm figures} $stats {
    lassign $figures sum count latest
    set name [[$iterm getInst] getName]
    if {$count == 0 || [string match "clk_core_pad_*" $name] || [string match "clk_core_line_sram_*" $name]} {
      continue
    }
    set pads [tree_pads $iterm]
    set net [expr {[llength $pads] > 0 ? [[[lindex $pads end] findITerm A] getNet] : [$iterm getNet]}]
    # A pad's delay is measured where the child has pads, since it depends
    # on the load it drives: a BUFx2 took 33 to 36 ps at SS where 15 ps was
    # assumed.
    # A child keeps the pad delay last measured on it, so that it does not
    # gain a pad on the guessed step and lose it again on the measured one.
    set pad_delay 0.0
    set key [$iterm getName]
    set pad_step [expr {[info exists ::tree_pad_steps] && [dict exists $::tree_pad_steps $key] ?
      [dict get $::tree_pad_steps $key] : $step}]
    if {[llength $pads] > 0} {
      set head [tree_arrival [[lindex $pads end] findITerm A]]
      set tail [tree_arrival $iterm]
      if {$head ne "" && $tail ne "" && $tail > $head} {
        set pad_delay [expr {$tail - $head}]
        set pad_step [expr {$pad_delay / [llength $pads]}]
        dict set ::tree_pad_steps $key $pad_step
      }
    }
    dict lappend groups [$net getId] [list $iterm [expr {$latest - $pad_delay}] [llength $pads] $pad_step]
  }
  # Each child is padded towards the latest register of its latest sibling,
  # both taken without their own pads, in whole pads that never pass it, so
  # the latest path of every net stays free of pads and the insertion delay
  # does not grow. Rounding up instead put two or three pads on the latest
  # path (418.1 ps against about 340 ps without them).
  set changed 0
  dict for {net_id children} $groups {
    if {[llength $children] < 2} {
      continue
    }
    set target [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
    foreach child $children {
      lassign $child iterm natural pads pad_step
      set behind [expr {$target - $natural}]
      set wanted [expr {$behind > 0 ? int(floor($behind / $pad_step)) : 0}]
      if {abs(($wanted - $pads) * $pad_step) > $window && $wanted != $pads} {
        tree_set_pads $iterm $wanted $master
        incr changed
      }
    }
  }
  return $changed
}
