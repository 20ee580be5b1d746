# ROUTED TOP
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# SHIFT HOLD
# The functional flow sees hclk and clk_smp as unrelated and leaves hold across them to the crossings' own
# logic. In shift both trees carry scan_clk, so the paths from the bus registers into the context SRAMs and from
# scan_in into the chain heads are timed there. Hold is mended in that mode on the routed wires, and setup is
# left to the functional check of the final report.
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -min
remove_fillers
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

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
