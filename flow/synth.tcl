source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set top $::env(DESIGN_NAME)
set test_enable $::env(TEST_ENABLE_PORT)
lassign $::env(CLOCK_GATE_CELL) gate_cell gate_enable gate_clock gate_output gate_test

# Hooks every synthesized clock gate's test pin to the test-enable port. Gates
# inside kept modules get a new input, and each parent passes the port down.
proc connect_test_enable {top net cell pin} {
  set todo {}
  foreach instance [tee -q -s result.string select -list t:$cell] {
    set module [lindex [split $instance /] 0]
    set name [string range $instance [string length $module/] end]
    if {$module ne $top && [tee -q -s result.string select -list $module/i:$net] eq ""} {
      yosys add -input $net 1 $module
    }
    yosys cd $module
    yosys connect -port $name $pin $net
    yosys cd ..
    lappend todo $module
  }
  set done {}
  while {[llength $todo] > 0} {
    set module [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$module in $done || $module eq $top} {
      continue
    }
    lappend done $module
    if {[tee -q -s result.string select -list $module/i:$net] eq ""} {
      yosys add -input $net 1 $module
    }
    foreach instance [tee -q -s result.string select -list t:$module] {
      set parent [lindex [split $instance /] 0]
      set name [string range $instance [string length $parent/] end]
      if {$parent ne $top && [tee -q -s result.string select -list $parent/i:$net] eq ""} {
        yosys add -input $net 1 $parent
      }
      yosys cd $parent
      yosys connect -port $name $net $net
      yosys cd ..
      lappend todo $parent
    }
  }
}

# MEMORIES
# Memories become word-wide flops before synthesis proper, each port kept at
# its own width: merging ports into wider ones renumbers the words, and the
# flops would then carry another entry's name than the RTL register they hold.
memory -nomap -nowiden
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map

# HIERARCHY
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# LATCHES AND CLOCK GATES
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
# Only units without a root gate get synthesized gates. A gate nested under a
# root gate puts its own buffer tree below the root gate's, and the tree
# builder then balances the two levels with long delay chains.
set gated_modules [lmap name $::env(CLOCK_GATE_MODULES) {string cat $name *}]
clockgate -pos $gate_cell $gate_enable:$gate_clock:$gate_output \
  -min_net_size $::env(CLOCK_GATE_MIN_BITS) {*}$gated_modules
connect_test_enable $top $test_enable $gate_cell $gate_test
opt_clean

# FLOPS AND LOGIC
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
