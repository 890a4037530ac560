# BAD INPUTS FOR THE FLOW CHECK

# A copy of the database with the first macro moved onto the second and one
# cell cut off its supply, and a copy of the SDC with a query that matches
# nothing and an output left without its delay.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] < 2} {
  utl::error FLW 972 "Need two macros in $::env(CHECK_DB)."
}
lassign $macros moved target
set box [$target getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [$box xMin] [$box yMin]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
      $iterm disconnect
      utl::info FLW 973 "Cut [$inst getName]/VDD."
      break
    }
  }
}
file mkdir [file dirname $::env(BROKEN_DB)]
write_db $::env(BROKEN_DB)

set sdc [open $::env(BROKEN_SDC) w]
puts $sdc "source $::env(FLOW_SDC_FILE)"
puts $sdc "set_load 8 \[get_ports no_such_port\]"
puts $sdc "unset_output_delay -clock clk_core \[get_ports m_axis_tvalid\]"
close $sdc
