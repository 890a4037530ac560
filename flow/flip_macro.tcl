# BAD INPUT FOR THE FLOORPLAN CHECK

# A copy of the placed database with its first macro mirrored about the x axis
# and the link into the middle of chain 3 cut
read_db $::env(CHECK_DB)
set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    set flipped [$inst getName]
    break
  }
}
if {$flipped eq ""} {
  utl::error FLW 970 "No macro to flip in $::env(CHECK_DB)."
}
utl::info FLW 971 "Flipped $flipped to MX."

set net [[[ord::get_db_block] findBTerm {scan_in[3]}] getNet]
for {set step 0} {$step < 600} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    utl::error FLW 972 "Chain 3 is shorter than 600 flops in $::env(CHECK_DB)."
  }
  set net [[$next findITerm QN] getNet]
}
[$next findITerm SI] disconnect
utl::info FLW 973 "Cut the chain 3 link into [$next getName]."
file mkdir [file dirname $::env(FLIPPED_DB)]
write_db $::env(FLIPPED_DB)
