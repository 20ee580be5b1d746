# GLOBAL ROUTE GATE
# Detailed routing of the top takes most of a run, so it starts only from a global route whose setup misses by
# no more than TOP_ROUTE_MISS, and whose overflow stays within TOP_ROUTE_OVERFLOW tracks. Overflow counts
# against capacity less the layer adjustment, so a few tracks of it still find free tracks in detailed routing.
# A route that fails the gate is kept for a look.
proc top_gate_failure {message} {
    write_db $::env(RESULTS_DIR)/5_1_grt-gate.odb
    utl::error FLW 991 $message
}

# REPAIR AT GLOBAL ROUTE
# Setup and the electrical rules are repaired on the global routes, and hold is left to the ECO on the routed
# top. The global routes still read the lanes' inputs some 13 ps worse than the routed top, so a hold repair
# here would pad paths that the routed top does not need. Setup repair mends hold misses too, so it gets the
# margin below zero that the correlation of global routes with extraction gives.
proc top_setup_repair {} {
    repair_timing -setup -setup_margin 0 -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) -repair_tns 100 -verbose \
        {*}$::env(HOLD_REPAIR_ARGS)
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
top_setup_repair
detailed_placement
global_route -end_incremental

# LATE CLOCKS
# Long paths that global routing shows to miss setup get their end clocked later, and the repair that follows
# mends what is left of setup. Each round judges the paths by the global route's parasitics. The repair
# and the incremental route after it can leave such a path short again (a round that clocked the state SRAM one
# cell later on +37 ps of slack left it at -69 ps), so up to three rounds are run, until one moves no clock.
source [file join [file dirname [info script]] top_skew.tcl]
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set late [top_late_clocks $::env(TOP_SKEW_MARGIN) $::env(TOP_SKEW_LIMIT) $::env(TOP_SKEW_STEP)]
    detailed_placement
    global_route -end_incremental
    if {!$late} {
        break
    }
    utl::info FLW 997 "Late clocks, round $round: $late delay cells."
    estimate_parasitics -global_routing
    global_route -start_incremental
    top_setup_repair
    detailed_placement
    global_route -end_incremental
}

# OVERFLOW
# A round of global routing without edits reports the overflow left on the whole die, and writes no report if
# there is none.
set report $::env(REPORTS_DIR)/congestion_gate.rpt
file delete $report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report
estimate_parasitics -global_routing
if {[file exists $report] && [file size $report] > 0} {
    set overflow 0
    set file [open $report]
    foreach {-> tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
        incr overflow $tracks
    }
    close $file
    set message "Global routing left $overflow tracks of overflow, listed in [file tail $report]."
    if {$overflow > $::env(TOP_ROUTE_OVERFLOW)} {
        top_gate_failure $message
    }
    utl::warn FLW 995 $message
}

set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 992 [format "Global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps." $setup \
    [total_negative_slack -max] $hold]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set path [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    if {$path ne ""} {
        utl::info FLW 993 [format "%s: setup WNS %.1f ps at %s." $clock [expr {[$path slack] * 1e12}] \
            [get_full_name [$path endpoint]]]
    }
}
if {$setup < -$::env(TOP_ROUTE_MISS)} {
    top_gate_failure [format "Setup misses by %.1f ps at global route, more than %s ps." [expr {-$setup}] \
        $::env(TOP_ROUTE_MISS)]
}
