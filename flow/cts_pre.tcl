# CLOCK TREE SETUP

# Trunk wires are estimated on M5, the lowest trunk layer, in place of the
# platform's mixed-layer clock resistance.
set_wire_rc -clock -layer M5

# Placement repair buffers the long clock input nets as if they were data.
# Those buffers are removed so that the tree starts at the pins. Repair can
# leave a chain of them, so the removal is repeated until the port drives none.
set block [ord::get_db_block]
foreach port {core_clk fft_clk} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set net [[$block findBTerm $port] getNet]
    set clock_input_buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend clock_input_buffers [$inst getName]
      }
    }
    if {[llength $clock_input_buffers] == 0} {
      break
    }
    utl::info FLW 940 "Removing [llength $clock_input_buffers] buffers on $port: $clock_input_buffers"
    remove_buffers {*}$clock_input_buffers
  }
}

source $::env(PRODUCT_RULES_TCL)
product_placement_padding

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a branch of their own, balanced
# apart from the registers, and once placed a leaf buffer on the seam of two
# abutted macros. Their clock pins are left out of the builder and get
# branches of their own below.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 941 "SRAM [$inst getName] has no clock net."
  }
  $clock_pin disconnect
  lappend macros $inst
}
utl::info FLW 942 "Left [llength $macros] SRAM clock pins out of the tree."

# CORE CLOCK TREE
# The port's loads are taken off it here, and the tree is built by
# flow/core_clock.tcl, or by flow/distribution/core_clock.tcl when
# CLOCK_DISTRIBUTION is 1.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_tree.tcl]
source [file join $flow_dir clock_trunk.tcl]

set port_net [[$block findBTerm core_clk] getNet]
lassign [tree_loads $port_net] loads buffers
set roots [dict create]
set ungated {}
set leaf_gates {}
foreach iterm $loads {
  $iterm disconnect
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    if {[string match "*_gate/u_cell" [$inst getName]]} {
      dict set roots [$inst getName] $inst
    } else {
      lappend leaf_gates $inst
    }
  } elseif {[clock_sink $iterm]} {
    lappend ungated $iterm
  } else {
    utl::error FLW 982 "[$iterm getName] on core_clk is neither a register nor a clock gate."
  }
}
tree_remove_buffers $buffers

# Registers below each gate, with the buffers between them removed
proc gate_registers {gate} {
  set output [[$gate findITerm GCLK] getNet]
  lassign [tree_loads $output] loads buffers
  foreach iterm $loads {
    if {![clock_sink $iterm]} {
      utl::error FLW 983 "[$iterm getName] below [$gate getName] is not a register."
    }
    $iterm disconnect
  }
  tree_remove_buffers $buffers
  return $loads
}

if {$::env(CLOCK_DISTRIBUTION)} {
  source [file join $flow_dir distribution core_clock.tcl]
} else {
  source [file join $flow_dir core_clock.tcl]
}

# BUILDER FOR clk_fft
# The builder gets only the nets of clk_fft, its root and the gate outputs.
set fft_nets {}
set network [clock_network $block fft_clk]
foreach net [dict get $network nets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      lappend fft_nets [$net getName]
    }
  }
}
set fft_nets [linsert $fft_nets 0 [[[$block findBTerm fft_clk] getNet] getName]]
# The builder's clock net repair would also buffer the core clock's nets.
set cts_args [lsearch -all -inline -not -exact $::env(CTS_ARGS) -repair_clock_nets]
set ::env(CTS_ARGS) "$cts_args -clk_nets {$fft_nets}"
utl::info FLW 986 "Tree builder for [llength $fft_nets] nets of clk_fft."
