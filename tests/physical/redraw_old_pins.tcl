# Bad input for the metal check on a real database: a copy of a stage's
# database whose 36 north and south M4 pins are drawn 0.288 um deep again, as
# in route-10 to route-15 (an even multiple of 24 nm, which M4.W.3 forbids).
#   PROBE_DB=build/flow/results/asap7/cimbalom_mud/base/3_place.odb \
#   PROBE_OUT=build/flow/results/asap7/cimbalom_mud/base/probe_oldpins.odb \
#     openroad -no_splash -exit tests/physical/redraw_old_pins.tcl
#   make stage-gds GDS_STAGE=probe_oldpins
#   make metal-rules METAL_GDS=build/flow/results/asap7/cimbalom_mud/stage-gds/6_final.gds
# must end FAIL M4.W.3 with 72 edges and 36 sections of 288 nm.
foreach name {PROBE_DB PROBE_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL redraw_old_pins: $name is not set"
    exit 1
  }
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set n 0
foreach bt [$block getBTerms] {
  foreach bp [$bt getBPins] {
    foreach b [$bp getBoxes] {
      if {[[$b getTechLayer] getName] ne "M4"} continue
      set h [expr {[$b yMax]-[$b yMin]}]
      if {$h != 264 && $h != 216} continue
      set l [$b getTechLayer]; set x0 [$b xMin]; set x1 [$b xMax]
      if {[$b yMin] == 0} { set y0 0; set y1 288 } else { set y1 [$b yMax]; set y0 [expr {$y1-288}] }
      odb::dbBox_destroy $b
      odb::dbBox_create $bp $l $x0 $y0 $x1 $y1
      incr n
    }
  }
}
puts "redraw_old_pins: $n pins redrawn 0.288 um deep"
if {$n != 36} {
  puts "FAIL redraw_old_pins: expected 36 north and south pins of 0.264 or 0.216 um"
  exit 1
}
write_db $::env(PROBE_OUT)
