# Writes the DEF of a stage's database (STAGE_DB to STAGE_DEF), so that the
# flow's GDS step can stream a stage before the final one (make stage-gds).
foreach name {STAGE_DB STAGE_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL write_def: $name is not set"
    exit 1
  }
}
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
puts "write_def: $::env(STAGE_DEF) from $::env(STAGE_DB)"
