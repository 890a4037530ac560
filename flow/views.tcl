# HAND-OFF VIEWS

source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL settings: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set kind [setting VIEW_KIND]
set dir [file normalize [setting VIEW_DIR]]
set design [setting DESIGN_NAME]
set database [setting VIEW_DB]
if {$kind ni {lef lib netlist spef sdc}} {
  puts "FAIL settings: unknown VIEW_KIND $kind"
  exit 1
}
if {![file readable $database]} {
  puts "FAIL input: cannot read $database"
  exit 1
}
file mkdir $dir

# Extraction leaves a .totCap file in the working folder, which is
# otherwise the ORFS installation.
cd $::env(OBJECTS_DIR)

# LIBRARIES
# A timing model is written with its own corner loaded alone. With several
# corners loaded, the fast model takes the slow clock to output and hides
# hold misses at the top level. The flow defines no typical corner, so its
# files are the platform's TT cells and the SRAMs' single view.
set corner_suffix {slow ss typical tt fast ff}
if {$kind eq "lib"} {
  set model_corner [setting VIEW_CORNER]
  if {![dict exists $corner_suffix $model_corner]} {
    puts "FAIL settings: VIEW_CORNER $model_corner is none of [dict keys $corner_suffix]"
    exit 1
  }
  if {$model_corner eq "typical" && [optional TYPICAL_LIB_FILES] eq ""} {
    set ::env(TYPICAL_LIB_FILES) "[setting TC_NLDM_LIB_FILES] [optional ADDITIONAL_LIBS]"
  }
  set ::env(CORNERS) $model_corner
} elseif {$kind in {netlist spef}} {
  set ::env(CORNERS) [lindex $::env(CORNERS) 0]
}
if {$kind ne "lef"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

# DATABASE
read_db $database
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
if {[optional VIEW_CLOCK_TREE] ne ""} {
  set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
}
puts "views: $database, [expr {$routed ? {routed} : {not routed}}],\
 clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"

# PARASITICS
# A routed database is extracted with the platform rules unless a SPEF is
# given. Without routing, the wires are placement estimates.
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting RCX_RULES]
  write_spef $spef
}

proc load_parasitics {routed} {
  set spef [optional VIEW_SPEF]
  if {$spef ne ""} {
    read_spef $spef
    puts "views: parasitics read from $spef"
  } elseif {$routed} {
    set spef $::env(OBJECTS_DIR)/views_extracted.spef
    extract_to $spef
    read_spef $spef
    puts "views: parasitics extracted with [setting RCX_RULES]"
  } else {
    source [setting SET_RC_TCL]
    estimate_parasitics -placement
    puts "views: NOTE parasitics are placement estimates, the database has no routing"
  }
}

# CONSTRAINTS
# The SDC reads the mode from ::SIGNOFF_MODE and measures the mean clock
# arrival while it is read, so extracted or given parasitics go in first.
# Placement estimates follow the SDC, in the order the flow uses.
proc read_constraints {sdc routed} {
  set ::SIGNOFF_MODE [setting VIEW_MODE]
  set early [expr {$routed || [optional VIEW_SPEF] ne ""}]
  if {$early} {
    load_parasitics $routed
  }
  read_sdc $sdc
  if {!$early} {
    load_parasitics $routed
  }
}

# ABSTRACT
# write_abstract_lef covers every occupied layer with one obstruction over
# the outline. On the reserved layers that obstruction is cut into strips
# which leave each reserved track of the layout open, by the layer's width
# and spacing, so that the chip can route its crossing nets there. The
# tracks are taken from the layout's own reservations: full-length
# obstructions of the layer's minimum width.
if {$kind eq "lef"} {
  set lef $dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  source [setting PRODUCT_RULES_TCL]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    puts "FAIL lef: the outline does not start at the origin"
    exit 1
  }
  set channel [open $lef]
  set text [read $channel]
  close $channel

  foreach name $::product_reserved_layers {
    set layer [$tech findLayer $name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set line_width [$layer getWidth]
    set centres {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {$vertical && [$box yMin] <= 0 && [$box yMax] >= $height && [$box getDX] == $line_width} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {!$vertical && [$box xMin] <= 0 && [$box xMax] >= $width && [$box getDY] == $line_width} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set centres [lsort -integer -unique $centres]
    if {$centres eq {}} {
      puts "FAIL lef: the layout reserves no $name track"
      exit 1
    }

    set opening [expr {$line_width / 2 + [$layer getSpacing]}]
    set span [expr {$vertical ? $width : $height}]
    set start 0
    set strips ""
    foreach centre [concat $centres [expr {$span + $opening}]] {
      set end [expr {min($centre - $opening, $span)}]
      if {$end > $start} {
        set low [expr {double($start) / $dbu}]
        set high [expr {double($end) / $dbu}]
        if {$vertical} {
          append strips "     RECT  $low 0 $high [expr {double($height) / $dbu}] ;\n"
        } else {
          append strips "     RECT  0 $low [expr {double($width) / $dbu}] $high ;\n"
        }
      }
      set start [expr {$centre + $opening}]
    }
    set pattern "\n    LAYER $name ;\n( +RECT +0 0 (\\S+) (\\S+) ;\n)(?=    LAYER |  END\n)"
    set found [regexp -indices -start [string first "\n  OBS\n" $text] $pattern $text -> rect right top]
    if {!$found || round([string range $text {*}$right] * $dbu) != $width
        || round([string range $text {*}$top] * $dbu) != $height} {
      puts "FAIL lef: the abstract has no single outline obstruction on $name to open"
      exit 1
    }
    set text [string replace $text {*}$rect $strips]
    puts "views: [llength $centres] reserved $name tracks left open"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}

# NETLISTS
if {$kind eq "netlist"} {
  write_verilog -remove_cells [find_physical_only_masters] $dir/$design.v
  write_verilog -include_pwr_gnd $dir/${design}_pg.v
}

# PARASITICS VIEW
if {$kind eq "spef"} {
  set spef [optional VIEW_SPEF]
  set output $dir/[setting VIEW_SPEF_NAME]
  if {$spef ne ""} {
    file copy -force $spef $output
    puts "views: parasitics copied from $spef"
  } elseif {$routed} {
    extract_to $output
    puts "views: parasitics extracted with [setting RCX_RULES]"
  } else {
    source [setting SET_RC_TCL]
    estimate_parasitics -placement -spef_file $output
    puts "views: NOTE parasitics are placement estimates, the database has no routing"
  }
}

# MODE CONSTRAINTS
if {$kind eq "sdc"} {
  read_constraints [setting SDC_FILE] $routed
  write_sdc -no_timestamp $dir/${design}_[setting VIEW_MODE].sdc
}

# TIMING MODEL
# write_timing_model counts the port driving cells into the arcs, and the
# clock port's into every one of them, while the top level drives the ports
# itself. The model is therefore written from a copy of the SDC without
# set_driving_cell, because OpenSTA has no command to unset a driving cell.
if {$kind eq "lib"} {
  set channel [open [setting SDC_FILE]]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines]} {
    puts "FAIL constraints: no set_driving_cell in [setting SDC_FILE] to leave out"
    exit 1
  }
  set filtered $::env(OBJECTS_DIR)/${design}_no_drive.sdc
  set copy [open $filtered w]
  puts -nonewline $copy [join $kept \n]
  close $copy
  read_constraints $filtered $routed

  set suffix [dict get $corner_suffix $model_corner]
  set name ${design}_[setting VIEW_MODE]_$suffix
  set model $dir/$name.lib
  write_timing_model -scene $model_corner -library_name $name -cell_name $design $model

  # The model gives the cell area. The block takes its whole outline at the
  # top level, so the outline's area replaces it.
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  set channel [open $model]
  set text [read $channel]
  close $channel
  if {![regsub {\n(\s*)area : [-0-9.e]+\s*;?\s*\n} $text "\n\\1area : $area;\n" text]} {
    puts "FAIL lib: no area in $model"
    exit 1
  }
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
}

# PORT TIMING OF THE ROUTED LAYOUT
# The flat netlist is timed again with the model's corner and parasitics,
# so that the views check can hold the model against it. The model carries
# no derate, so neither does the measurement. Each port is read at its SDC
# load: clock to output at the outputs, and at the inputs the setup and hold
# the registers ask of a signal at the port, from the worst paths of each
# capture clock. At the clock ports it is the earliest and latest arrival
# at a register clock pin.
proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc output_arrivals {port side edge} {
  set arrivals {}
  foreach end [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 20 -endpoint_path_count 20] {
    set clock [get_property $end startpoint_clock]
    if {$clock in {"" NULL}} {
      continue
    }
    set clock [clock_port $clock]
    set value [$end data_arrival_time]
    if {![dict exists $arrivals $clock]
        || ($side eq "min" ? $value < [dict get $arrivals $clock] : $value > [dict get $arrivals $clock])} {
      dict set arrivals $clock $value
    }
  }
  return $arrivals
}

proc port_rows {port} {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set rows {}
  set load ""
  if {$direction eq "output"} {
    set load [format %g [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      if {$direction eq "output"} {
        dict for {clock value} [output_arrivals $port $side $edge] {
          lappend rows "$name,$direction,$clock,clock_to_output_$side,$edge,[picoseconds $value],$load"
        }
        continue
      }
      set worst {}
      if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 20 -endpoint_path_count 1]
      } else {
        set ends {}
      }
      foreach end $ends {
        if {[$end is_check] || [$end is_path_delay]} {
          set clock [get_property $end endpoint_clock]
          set start [lindex [get_property $end points] 0]
          set delay [expr {[$end data_arrival_time] - [get_property $start arrival] * 1e-12}]
          if {$side eq "max"} {
            set kind setup
            set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
          } else {
            set kind hold
            set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
          }
        } else {
          continue
        }
        if {$clock in {"" NULL}} {
          continue
        }
        set key [list [clock_port $clock] $kind]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        lassign $key clock kind
        lappend rows "$name,$direction,$clock,$kind,$edge,[picoseconds $value],$load"
      }
    }
  }
  return $rows
}

# The trees hold buffers and clock gates only, so an edge at a register
# comes from the same edge at the port.
proc latency_rows {clock} {
  set rows {}
  set port [clock_port $clock]
  foreach edge {rise fall} {
    set early {}
    set late {}
    set source [$clock time $edge]
    foreach pin [all_registers -clock_pins -clock $clock] {
      foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
        if {$path ne "NULL" && ($early eq "" || [$path arrival] - $source < $early)} {
          set early [expr {[$path arrival] - $source}]
        }
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path ne "NULL" && ($late eq "" || [$path arrival] - $source > $late)} {
          set late [expr {[$path arrival] - $source}]
        }
      }
    }
    if {$early ne ""} {
      lappend rows "$port,input,$port,latency_min,$edge,[picoseconds $early],"
      lappend rows "$port,input,$port,latency_max,$edge,[picoseconds $late],"
    }
  }
  return $rows
}

if {$kind eq "lib"} {
  unset_timing_derate
  set clock_ports [lmap clock [all_clocks] {clock_port $clock}]
  set rows {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend rows {*}[port_rows $port]
    }
  }
  # The path searches above leave the arrivals up to date for the latencies.
  foreach clock [all_clocks] {
    set latencies [latency_rows $clock]
    if {$latencies eq {}} {
      puts "FAIL lib: no register clock pin of [get_name $clock] has an arrival"
      exit 1
    }
    lappend rows {*}$latencies
  }
  set table $dir/${name}_ports.csv
  set channel [open $table w]
  puts $channel "port,direction,clock,kind,edge,value_ps,load_ff"
  puts $channel [join $rows \n]
  puts $channel "# [llength $rows] rows"
  close $channel
  puts "views: [llength $rows] port timings measured into $table"
}

# LATEST AND EARLIEST MODELS
# write_timing_model's clock to output ran 3 to 5% above the layout's own
# timing on route-15 (scan_out[1] at SS: 603.1 against 575.4 ps), and no
# derate setting moved it. So each clock-to-output table keeps the written
# slope and is moved to the layout's latest arrival, and a copy to its
# earliest arrival, at the port's SDC load; both paths leave through the
# same port driver. The arrivals are not swept over the loads, because
# set_load keeps the port net's reduced parasitics and the arrival does not
# change. A timer adds an output pin's own capacitance to the load it reads
# the table at, so the tables are moved at the SDC load plus that
# capacitance. Read plainly after the latest model, the earliest one
# replaces it in OpenSTA.
if {$kind eq "lib"} {
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel

  set tables {}
  set pin_capacitance {}
  set pin ""
  set group ""
  set number -1
  foreach line $lines {
    incr number
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
      dict set pin_capacitance $pin 0.0
    } elseif {[regexp {^\s*bus\(} $line]} {
      # A bus group's own capacitance belongs to no pin
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.e]+);} $line -> capacitance]} {
      dict set pin_capacitance $pin $capacitance
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
      continue
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      continue
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> group]} {
      set index {}
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        set group ""
      } elseif {$type ne "rising_edge"} {
        puts "FAIL lib: $pin has a $type arc, the models are moved on rising_edge arcs only"
        exit 1
      }
    } elseif {$group ne "" && [regexp {^\s*index_1\("(.*)"\)} $line -> index]} {
      set index [split [string map {" " ""} $index] ,]
    } elseif {$group ne "" && [regexp {^\s*values\("(.*)"\)} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      if {[llength $index] < 2 || [llength $values] != [llength $index]} {
        puts "FAIL lib: the $group table of $pin is not a load table"
        exit 1
      }
      lappend tables [list $number $pin $related $group $index $values]
      set group ""
    }
  }

  foreach port [get_ports *] {
    dict set port_named [get_full_name $port] $port
  }
  set original $lines
  foreach side {max min} {
    set lines $original
    set arrivals {}
    foreach table $tables {
      lassign $table number pin related group index values
      set port [dict get $port_named $pin]
      set edge [expr {$group eq "cell_rise" ? "rise" : "fall"}]
      if {![dict exists $arrivals $pin $edge]} {
        dict set arrivals $pin $edge [output_arrivals $port $side $edge]
      }
      if {![dict exists $arrivals $pin $edge $related]} {
        puts "FAIL lib: no $side $edge path from $related to $pin"
        exit 1
      }
      set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + [dict get $pin_capacitance $pin]}]
      set position 1
      while {$position < [llength $index] - 1 && [lindex $index $position] < $load} {
        incr position
      }
      lassign [lrange $index $position-1 $position] low high
      lassign [lrange $values $position-1 $position] below above
      set written [expr {$below + ($above - $below) * ($load - $low) / ($high - $low)}]
      set shift [expr {[dict get $arrivals $pin $edge $related] * 1e12 - $written}]
      set moved [lmap value $values {format %.5f [expr {$value + $shift}]}]
      lset lines $number [regsub {values\("[^"]*"\)} [lindex $lines $number] "values(\"[join $moved ,]\")"]
    }

    if {$side eq "max"} {
      set target $model
    } else {
      if {![regsub "^library \\($name\\)" [lindex $lines 0] "library (${name}_early)" first]} {
        puts "FAIL lib: $model does not open with library ($name)"
        exit 1
      }
      lset lines 0 $first
      set target $dir/${name}_early.lib
    }
    set channel [open $target w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "views: [llength $tables] clock-to-output tables moved to the $side arrivals into $target"
  }
}

puts "views: $kind done"
