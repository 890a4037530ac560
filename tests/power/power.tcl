set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(POWER_REPORTS)
set window $::env(POWER_WINDOW)

# LIBERTY AT SS
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                  SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ $vt] $family]
  }
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(POWER_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {$::env(POWER_PARASITICS) ne "estimate"}]
read_sdc $::env(POWER_SDC)

# PARASITICS
switch $::env(POWER_PARASITICS) {
  estimate {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  spef {
    read_spef $::env(POWER_SPEF)
  }
  default {
    error "unknown parasitics source $::env(POWER_PARASITICS)"
  }
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/$window.annotation.rpt

# POWER
report_power -digits 6 > $out/$window.power.rpt
report_power -digits 6 -instances [get_cells *] > $out/$window.instances.rpt

# MASTERS AND CLOCK NETWORK
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  if {[sta::is_clock $pin]} {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set channel [open $out/$window.cells.txt w]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  puts $channel "$name [get_property $cell ref_name] [dict exists $clock_cells $name]"
}
close $channel
