# SCAN CHAINS BY LOCATION

# Chains 0 to 13 take the clk_core flops and 14 and 15 the clk_fft flops. The
# flops of a clock are taken gated domain by gated domain, west to east, and
# cut into equal-count chains, so that consecutive flops share a root gate
# except where a chain passes from one domain to the next. Each chain's part
# in a domain is walked in a serpentine of short bands from the north edge,
# where the scan pins sit. The first and last flop of every clk_core chain are
# egress flops, because the egress output registers set the mean arrival of
# the port registers, which the chain ends are held to. A synchronizer's first
# stage is always followed by its own second stage, so it feeds no other flop
# and never ends a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(4.32 * $dbu)}]

set chain_domains {
  0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk
  7 core_clk 8 core_clk 9 core_clk 10 core_clk 11 core_clk 12 core_clk 13 core_clk
  14 fft_clk 15 fft_clk
}
# Gated domain of the chain ends; empty for any flop of the clock
set end_domains {core_clk u_egress_gate/u_cell fft_clk {}}

# Clock source of a pin: through clock gates and single-input cells to a port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

# Root clock gate above a clock pin, or empty for an ungated flop
proc root_gate {iterm} {
  set gate ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $gate
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return $gate
    }
    set inst [$driver getInst]
    if {[string match "*_gate/u_cell" [$inst getName]]} {
      set gate [$inst getName]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
          break
        }
      }
      if {$next eq ""} {
        return $gate
      }
    }
    set iterm $next
  }
  return $gate
}

# SCAN FLOPS BY DOMAIN
set flops [dict create core_clk {} fft_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $source]} {
    utl::error FLW 930 "Scan flop [$inst getName] has no clock from core_clk or fft_clk ($source)."
  }
  dict lappend flops $source $inst
}

# Second stage of each synchronizer, by name
set first_stage {stages\[0\]}
set second_stage {stages\[1\]}
set follower [dict create]
dict for {domain insts} $flops {
  foreach inst $insts {
    set name [$inst getName]
    if {[string first $first_stage $name] < 0 || ![string match "*sync*" $name]} {
      continue
    }
    set second [$block findInst [string map [list $first_stage $second_stage] $name]]
    if {$second eq "NULL" || [$second findITerm SI] eq "NULL"} {
      utl::error FLW 931 "Synchronizer stage $name has no scan second stage."
    }
    dict set follower $name $second
  }
}
if {[dict size $follower] == 0} {
  utl::error FLW 932 "No synchronizer found among the scan flops."
}
utl::info FLW 932 "[dict size $follower] synchronizers keep their two stages together."

# ORDER
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's second stage travels with its first stage.
proc chain_units {insts follower} {
  set seconds {}
  dict for {first second} $follower {
    lappend seconds [$second getName]
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {$name in $seconds} {
      continue
    }
    if {[dict exists $follower $name]} {
      lappend units [list $inst [dict get $follower $name]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc serpentine {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign [inst_center [lindex $unit 0]] x y
    set band [expr {-($y / $band_height)}]
    set along [expr {($band % 2) == 0 ? $x : -$x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc distance {inst x y} {
  lassign [inst_center $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

proc pin_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "No port $name."
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains [dict create]
foreach domain {core_clk fft_clk} {
  set chain_ids {}
  dict for {chain clock} $chain_domains {
    if {$clock eq $domain} {
      lappend chain_ids $chain
    }
  }
  set units [chain_units [dict get $flops $domain] $follower]

  # Chain ends: the free flops of the end domain nearest each chain's pins
  set end_gate [dict get $end_domains $domain]
  set candidates {}
  set rest {}
  foreach unit $units {
    if {[llength $unit] == 1 && ($end_gate eq "" || [root_gate [[lindex $unit 0] findITerm CLK]] eq $end_gate)} {
      lappend candidates [lindex $unit 0]
    } else {
      lappend rest $unit
    }
  }
  if {[llength $candidates] < 2 * [llength $chain_ids]} {
    utl::error FLW 937 "Only [llength $candidates] flops of $domain can end its chains."
  }
  set ends [dict create]
  foreach chain $chain_ids {
    foreach {side port} [list first "scan_in\[$chain\]" last "scan_out\[$chain\]"] {
      lassign [pin_center $block $port] x y
      set keyed {}
      foreach inst $candidates {
        lappend keyed [list [distance $inst $x $y] $inst]
      }
      set nearest [lindex [lsort -integer -index 0 $keyed] 0 1]
      set candidates [lsearch -all -inline -not -exact $candidates $nearest]
      dict set ends $chain $side $nearest
    }
  }
  foreach inst $candidates {
    lappend rest [list $inst]
  }

  # Units by gated domain, domains west to east by their mean x
  set by_gate [dict create]
  foreach unit $rest {
    dict lappend by_gate [root_gate [[lindex $unit 0] findITerm CLK]] $unit
  }
  set keyed {}
  dict for {gate gate_units} $by_gate {
    set sum 0
    foreach unit $gate_units {
      incr sum [lindex [inst_center [lindex $unit 0]] 0]
    }
    lappend keyed [list [expr {$sum / [llength $gate_units]}] $gate]
  }
  set units {}
  foreach item [lsort -integer -index 0 $keyed] {
    set gate [lindex $item 1]
    set gate_keyed {}
    foreach unit [dict get $by_gate $gate] {
      lappend gate_keyed [list [lindex [inst_center [lindex $unit 0]] 0] $gate $unit]
    }
    foreach entry [lsort -integer -index 0 $gate_keyed] {
      lappend units [lrange $entry 1 2]
    }
  }
  utl::info FLW 938 "$domain: [dict size $by_gate] gated domains in its chains."

  # Equal flop counts a chain; each chain's part in a domain as a serpentine
  set total 0
  foreach entry $units {
    incr total [llength [lindex $entry 1]]
  }
  set count [llength $chain_ids]
  set index 0
  set taken 0
  foreach chain $chain_ids {
    incr index
    set quota [expr {($total * $index + $count - 1) / $count}]
    set parts [dict create]
    set part_order {}
    while {$taken < $quota && [llength $units] > 0} {
      lassign [lindex $units 0] gate unit
      set units [lrange $units 1 end]
      if {![dict exists $parts $gate]} {
        lappend part_order $gate
      }
      dict lappend parts $gate $unit
      incr taken [llength $unit]
    }
    set ordered [list [dict get $ends $chain first]]
    foreach gate $part_order {
      foreach unit [serpentine [dict get $parts $gate] $band_height] {
        lappend ordered {*}$unit
      }
    }
    lappend ordered [dict get $ends $chain last]
    dict set chains $chain $ordered
  }
}

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "No port $name."
  }
  return $bterm
}

set removed 0
dict for {chain insts} $chains {
  if {[llength $insts] == 0} {
    utl::error FLW 934 "Chain $chain has no flops."
  }
  set input [port_net $block "scan_in\[$chain\]"]
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $input_net
  }

  set previous $input_net
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      $qn connect $previous
    }
  }

  # scan_out leaves its tie cell for the last flop
  set output [port_net $block "scan_out\[$chain\]"]
  set old_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[llength [$old_net getITerms]] == 1 && [$iterm isOutputSignal]} {
        odb::dbInst_destroy $tie
        incr removed
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set crossings 0
  set previous_gate ""
  foreach inst $insts {
    set gate [root_gate [$inst findITerm CLK]]
    if {$inst ne [lindex $insts 0] && $gate ne $previous_gate} {
      incr crossings
    }
    set previous_gate $gate
  }
  utl::info FLW 935 "Chain $chain: [llength $insts] flops on [dict get $chain_domains $chain], $crossings changes of gated domain."
}

# Nets left without loads by the swap (SI on its own QN) are gone now; tie
# cells that drove scan_out are removed above.
utl::info FLW 936 "Stitched [dict size $chains] chains, removed $removed tie cells."
