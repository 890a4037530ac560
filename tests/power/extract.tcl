read_db $::env(POWER_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(POWER_RULES)
write_spef $::env(POWER_SPEF)
