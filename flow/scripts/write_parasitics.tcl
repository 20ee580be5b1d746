read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/scripts/set_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
