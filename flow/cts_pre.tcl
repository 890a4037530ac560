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
# abutted macros. Their clock pins are left out of the tree here and joined to
# its ungated part by lines of repeaters afterwards (flow/cts_post.tcl).
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 941 "SRAM [$inst getName] has no clock net."
  }
  $clock_pin disconnect
  incr detached
}
utl::info FLW 942 "Left $detached SRAM clock pins out of the tree."
