read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PROJECT_DIR)/flow/scripts/set_rc.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The top adds the lane's clock latency from the model's own arcs, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tr_lane_$::env(CORNER) $::env(OUT)/tr_lane_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/tr_lane.lef
}
