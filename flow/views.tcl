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
# A timing model is written with its own corner loaded alone. With both
# corners loaded, the fast model takes the slow clock to output and hides
# hold misses at the top level.
if {$kind eq "lib"} {
  set model_corner [setting VIEW_CORNER]
  if {$model_corner ni $::env(CORNERS)} {
    puts "FAIL settings: VIEW_CORNER $model_corner is none of the flow corners $::env(CORNERS)"
    exit 1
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
if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}

# NETLISTS
if {$kind eq "netlist"} {
  write_verilog -remove_cells [find_physical_only_masters] $dir/$design.v
  write_verilog -include_pwr_gnd $dir/${design}_pg.v
}

# PARASITICS VIEW
if {$kind eq "spef"} {
  set spef [optional VIEW_SPEF]
  if {$spef ne ""} {
    file copy -force $spef $dir/$design.spef
    puts "views: parasitics copied from $spef"
  } elseif {$routed} {
    extract_to $dir/$design.spef
    puts "views: parasitics extracted with [setting RCX_RULES]"
  } else {
    source [setting SET_RC_TCL]
    estimate_parasitics -placement -spef_file $dir/$design.spef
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

  set suffix [dict get {slow ss fast ff} $model_corner]
  set name ${design}_[setting VIEW_MODE]_$suffix
  write_timing_model -scene $model_corner -library_name $name -cell_name $design $dir/$name.lib
}

puts "views: $kind done"
