# ROUTED TOP
# Both modes at both corners, each a scene of its own, as in the flow's repairs.
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_spef -name routed $::env(RESULTS_DIR)/6_final.spef
# One mode a scene, each with the reference register of its own corner, as in the flow's repairs.
source [file join [file dirname [info script]] scene_reference.tcl]
set ::scenes {}
foreach corner {fast slow} libs [list $::env(FAST_LIB_FILES) $::env(SLOW_LIB_FILES)] {
    foreach mode {func shift} sdc [list $::env(SDC_SOURCE) $::env(SHIFT_SDC)] {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs -spef routed
        scene_read_constraints ${mode}_$corner $sdc
        lappend ::scenes ${mode}_$corner
    }
}
set_mode func_slow
proc top_eco_report {when} {
    foreach scene $::scenes {
        foreach {kind delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
            if {$path ne ""} {
                utl::info FLW 987 [format "%s, %s: %s %.1f ps at %s" $when $scene $kind [expr {[$path slack] * 1e12}] \
                    [get_full_name [$path endpoint]]]
            }
        }
    }
}

# LAST HOLD MISSES
# The flow's repairs judge hold by the global routes. What the extracted wires of the routed top still miss, in
# either mode, is mended here in every scene at once, so that no hold cell breaks setup in another.
top_eco_report "before the ECO"
remove_fillers
source $::env(TOP_SCRIPTS)/hold_buffers.tcl
with_hold_cells {
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_KEEP) \
        {*}$::env(HOLD_REPAIR_ARGS)
}
detailed_placement
check_placement -verbose
top_eco_report "after hold repair"

# ROUTING
# The whole top routes in under a minute, so the edited design is routed anew rather than net by net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 30 -congestion_report_file $::env(TOP_ECO_RESULTS)/congestion.rpt
detailed_route -output_drc $::env(TOP_ECO_RESULTS)/route_drc.rpt -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The final report and the GDS of this variant start from here, with the functional constraints.
write_db $::env(TOP_ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(TOP_ECO_RESULTS)/6_1_fill.sdc
