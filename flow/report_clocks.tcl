set flow_dir [file dirname [file normalize [info script]]]
set insertion_limit 350.0             ;# ps, SS only
set skew_limit 80.0                   ;# ps, every corner
set sram_lead_limit 40.0              ;# ps, SS only
set failures 0
proc fail {category message} {
  incr ::failures
  puts "FAIL $category: $message"
}
proc pass {category message} {
  puts "PASS $category: $message"
}

# Registers whose outputs reach the input pins of an instance through
# combinational cells only. Returns their CLK iterms.
proc driving_registers {inst} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![clock_sink $iterm]
        && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getId]] || $depth > 64} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} {
        continue
      }
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin ne "NULL" && [clock_sink $clock_pin]} {
        dict set found $clock_pin 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
          lappend queue [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}

if {[catch {
  foreach name {REPORT_DB SCRIPTS_DIR CORNERS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set; run through the ORFS run target with CORNERS set to one corner"
    }
  }
  if {![file readable $::env(REPORT_DB)]} {
    error "no readable database in REPORT_DB"
  }
  if {[llength $::env(CORNERS)] != 1} {
    error "CORNERS is '$::env(CORNERS)'; latencies mix when several corners are loaded, so give one"
  }
  set analysis_corner $::env(CORNERS)
  if {$analysis_corner ni {slow fast}} {
    error "corner $analysis_corner is neither slow nor fast"
  }
  set slow [expr {$analysis_corner eq "slow"}]

  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  source [file join $flow_dir product_rules.tcl]
  source [file join $flow_dir clock_trunk.tcl]
  read_db $::env(REPORT_DB)
  set block [ord::get_db_block]
  puts "report_clocks: $::env(REPORT_DB) at $analysis_corner"

  # PARASITICS
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    if {![file readable $::env(REPORT_SPEF)]} {
      error "REPORT_SPEF $::env(REPORT_SPEF) is not readable"
    }
    read_spef $::env(REPORT_SPEF)
    set parasitics "SPEF $::env(REPORT_SPEF)"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # Extraction alone leaves the timer without the wires; they count only
    # once written and read back as SPEF (the earlier report read 432.7 ps
    # for 643.1 ps on route-6 that way).
    set spef [file join $::env(RESULTS_DIR) clocks_[file rootname [file tail $::env(REPORT_DB)]]_$analysis_corner.spef]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the detailed routing"
  } elseif {[info exists ::env(REPORT_ESTIMATE)] && $::env(REPORT_ESTIMATE) eq "global_route"} {
    # Global route's guides in the database: the figures by which a tree is
    # judged before detailed routing.
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "ESTIMATED from global route, not a sign-off figure"
  } elseif {[info exists ::env(REPORT_ESTIMATE)] && $::env(REPORT_ESTIMATE) eq "placement"} {
    # Development only: no routing yet, so wires are estimated from placement
    # with the clock on M5, as the tree was built.
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement, not a sign-off figure"
  } else {
    error "the database has no detailed routing and REPORT_SPEF is not set"
  }
  puts "      parasitics: $parasitics"

  # CONSTRAINTS
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  source [file join $flow_dir cimbalom_mud.sdc]

  # LATENCY AND SKEW PER CLOCK
  # Late (max) arrivals with the SDC's derates. A sink's latency is the arrival
  # of its active edge less the time of the source edge that causes it.
  set sink_file ""
  if {[info exists ::env(REPORT_SINK_FILE)] && $::env(REPORT_SINK_FILE) ne ""} {
    set sink_file [open $::env(REPORT_SINK_FILE) w]
    puts $sink_file "# clock, sink pin, latency (ps) at $analysis_corner"
  }
  if {[llength [all_clocks]] == 0} {
    error "the constraints define no clock"
  }
  set ports {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      fail clock "$clock_name has [llength $sources] sources"
      continue
    }
    set port [get_full_name [lindex $sources 0]]
    lappend ports $port
    set rise_time [sta::time_sta_ui [$clock time rise]]
    set fall_time [sta::time_sta_ui [$clock time fall]]
    set network [clock_network $block $port]

    set latencies [dict create]
    set sink_pins [dict create]
    set srams {}
    set missing {}
    foreach sink [dict get $network sinks] {
      lassign $sink iterm inverted
      set inst [$iterm getInst]
      set pin [sta::find_pin [$iterm getName]]
      dict set sink_pins $pin 1
      set falling [regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]]
      set edge [expr {$falling ? "fall" : "rise"}]
      set source_time [expr {($falling ^ $inverted) ? $fall_time : $rise_time}]
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
        lappend missing [$iterm getName]
        continue
      }
      dict set latencies $iterm [expr {$arrival - $source_time}]
      if {[[$inst getMaster] isBlock]} {
        lappend srams $iterm
      }
    }
    set count [dict size $latencies]
    if {[llength $missing] > 0} {
      fail clock "$clock_name: [llength $missing] sinks have no clock arrival, for example [lindex $missing 0]"
    }
    if {$count == 0} {
      fail clock "$clock_name reaches no sink from $port"
      continue
    }

    # The walk from the port must find every register the timer clocks.
    set unwalked {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
      if {$master ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![dict exists $sink_pins $pin]} {
        lappend unwalked [get_full_name $pin]
      }
    }
    if {[llength $unwalked] > 0} {
      fail clock "$clock_name clocks [llength $unwalked] registers the walk from $port does not reach, for example [lindex $unwalked 0]"
    }
    if {[llength [dict get $network others]] > 0} {
      set other [lindex [dict get $network others] 0]
      fail clock "$clock_name reaches [llength [dict get $network others]] pins that are neither sinks nor tree cells, for example [$other getName]"
    }

    if {$sink_file ne ""} {
      dict for {iterm latency} $latencies {
        puts $sink_file [format "%s %s %.1f" $clock_name [$iterm getName] $latency]
      }
    }

    set sorted [lsort -real -stride 2 -index 1 $latencies]
    lassign [lrange $sorted 0 1] early_pin early
    lassign [lrange $sorted end-1 end] late_pin late
    set sum 0.0
    dict for {iterm latency} $latencies {
      set sum [expr {$sum + $latency}]
    }
    set skew [expr {$late - $early}]
    puts [format "      %s from %s, period %.1f ps: %d sinks (%d SRAM), %d tree nets, %d dummy loads" $clock_name $port \
      [get_property $clock period] $count [llength $srams] [llength [dict get $network nets]] [llength [dict get $network dummies]]]
    puts [format "      %s insertion delay: min %.1f ps, mean %.1f ps, max %.1f ps at %s" $clock_name \
      $early [expr {$sum / $count}] $late [$late_pin getName]]
    puts [format "      %s skew: %.1f ps, earliest sink %s" $clock_name $skew [$early_pin getName]]

    if {$slow} {
      if {$late > $insertion_limit} {
        fail insertion [format "%s at %s: %.1f ps, limit %.0f ps" $clock_name $analysis_corner $late $insertion_limit]
      } else {
        pass insertion [format "%s at %s: %.1f ps, limit %.0f ps" $clock_name $analysis_corner $late $insertion_limit]
      }
    }
    if {$skew > $skew_limit} {
      fail skew [format "%s at %s: %.1f ps over %d sinks, limit %.0f ps" $clock_name $analysis_corner $skew $count $skew_limit]
    } else {
      pass skew [format "%s at %s: %.1f ps over %d sinks, limit %.0f ps" $clock_name $analysis_corner $skew $count $skew_limit]
    }

    # SEGMENTS OF THE CORE CLOCK
    # Each register's path from the port is cut at the root branch buffer, at
    # the gate copy (or the ungated buffer in its place) and at the first
    # level below it. The largest part of each segment over all registers is
    # set against the budget, and the latest register's path is shown whole.
    if {$port eq "core_clk" && [$block findInst clk_core_branch_1_0] ne "NULL"} {
      set budget {pin 70.0 distribution 150.0 copy 45.0 levels 65.0}
      set worst [dict create pin 0.0 distribution 0.0 copy 0.0 levels 0.0]
      set worst_pins [dict create]
      set late_parts ""
      set unsegmented 0
      dict for {iterm latency} $latencies {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        set edge [expr {[regexp {^(DFFL|SDFL)} [[[$iterm getInst] getMaster] getName]] ? "fall" : "rise"}]
        set chain {}
        set net [$iterm getNet]
        while {1} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          set input [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
          }
          set chain [linsert $chain 0 $input]
          set net [$input getNet]
        }
        set root ""
        set copy ""
        set level ""
        foreach input $chain {
          set name [[$input getInst] getName]
          if {[string match "clk_core_branch_1_*" $name]} {
            set root $input
          } elseif {$copy eq "" && ([string match "clk_core_copy_*" $name] || [string match "*_gate/u_cell" $name])} {
            set copy $input
          } elseif {$copy ne "" && $level eq ""} {
            set level $input
          }
        }
        if {$root eq "" || $copy eq "" || $level eq ""} {
          incr unsegmented
          continue
        }
        set times {}
        foreach input [list $root $copy $level] {
          lappend times [expr {[get_property [sta::find_pin [$input getName]] arrival_max_$edge] - $rise_time}]
        }
        lassign $times at_root at_copy at_level
        set parts [dict create pin $at_root distribution [expr {$at_copy - $at_root}] \
          copy [expr {$at_level - $at_copy}] levels [expr {$latency - $at_level}]]
        dict for {segment value} $parts {
          if {$value > [dict get $worst $segment]} {
            dict set worst $segment $value
            dict set worst_pins $segment [$iterm getName]
          }
        }
        if {$iterm eq $late_pin} {
          set late_parts $parts
        }
      }
      puts [format "      %s segments: %-13s %8s %8s %8s" $clock_name segment budget "largest" "latest"]
      set budget_sum 0.0
      dict for {segment limit} $budget {
        set budget_sum [expr {$budget_sum + $limit}]
        puts [format "      %s segments: %-13s %5.0f ps %5.1f ps %5s ps" $clock_name $segment $limit [dict get $worst $segment] \
          [expr {$late_parts eq "" ? "-" : [format %.1f [dict get $late_parts $segment]]}]]
      }
      puts [format "      %s segments: %-13s %5.0f ps" $clock_name margin [expr {$insertion_limit - $budget_sum}]]
      if {$unsegmented > 0} {
        fail clock "$clock_name: $unsegmented registers have no root branch, gate copy and first level on their path"
      }
    }

    # SRAM CLOCK AGAINST ITS DRIVING REGISTERS
    # Lead is the mean latency of the registers that drive the SRAM inputs
    # less the latency at the SRAM clock pin, positive when the SRAM is early.
    if {[llength $srams] == 0} {
      continue
    }
    puts [format "      %-24s %9s %9s %9s %9s" SRAM "clock" registers "mean" lead]
    set sram_worst ""
    set sram_faults {}
    foreach iterm $srams {
      set inst [$iterm getInst]
      set registers {}
      set foreign 0
      foreach register [driving_registers $inst] {
        if {[dict exists $latencies $register]} {
          lappend registers [dict get $latencies $register]
        } else {
          incr foreign
        }
      }
      set latency [dict get $latencies $iterm]
      if {[llength $registers] == 0} {
        lappend sram_faults "[$inst getName]: no register of $clock_name drives its inputs"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set lead [expr {$mean - $latency}]
      set sram_worst [expr {$sram_worst eq "" ? $lead : max($sram_worst, $lead)}]
      puts [format "      %-24s %7.1f ps %9d %6.1f ps %6.1f ps%s" [$inst getName] $latency [llength $registers] \
        $mean $lead [expr {$foreign > 0 ? " ($foreign registers of another clock left out)" : ""}]]
      if {$slow && $lead > $sram_lead_limit} {
        lappend sram_faults [format "%s at %s: clock %.1f ps ahead of its registers, limit %.0f ps" \
          [$inst getName] $analysis_corner $lead $sram_lead_limit]
      }
    }
    foreach fault $sram_faults {
      fail sram $fault
    }
    if {$slow && [llength $sram_faults] == 0} {
      pass sram [format "%s at %s: largest SRAM clock lead %.1f ps, limit %.0f ps" \
        $clock_name $analysis_corner $sram_worst $sram_lead_limit]
    }
  }

  if {$sink_file ne ""} {
    close $sink_file
  }

  # CLOCK TRUNK
  clock_trunk_check $block $ports
} message]} {
  fail report $message
}

set corner_name [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "no corner"}]
if {$failures > 0} {
  puts "FAIL report_clocks: $failures [expr {$failures == 1 ? "failure" : "failures"}] at $corner_name"
  exit 1
}
puts "PASS report_clocks: every clock target met at $corner_name"
exit 0
