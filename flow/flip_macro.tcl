# BAD INPUT FOR THE FLOORPLAN CHECK

# A copy of the placed database with its first macro mirrored about the x axis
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
file mkdir [file dirname $::env(FLIPPED_DB)]
write_db $::env(FLIPPED_DB)
