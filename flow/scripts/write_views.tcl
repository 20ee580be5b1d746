read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PROJECT_DIR)/flow/scripts/set_rc.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The level above adds the block's clock latency from the model's own arcs, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]

set level [[ord::get_db_block] getName]
write_timing_model -library_name ${level}_$::env(CORNER) $::env(OUT)/${level}_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$level.lef
}
