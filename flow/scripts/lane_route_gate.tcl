# GLOBAL ROUTE GATE
# Detailed routing is most of a run, so it starts only from a global route that left no overflow and nearly
# meets setup. Anything worse is mended at placement or in the tree first.
set overflow {}
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    if {[file size $report] > 0} {
        lappend overflow [file tail $report]
    }
}
if {[llength $overflow]} {
    utl::error FLW 961 "Global routing left overflow, listed in [join $overflow {, }]."
}

set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 962 [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps, no overflow." $setup $hold]
if {$setup < -$::env(LANE_ROUTE_SETUP_MISS)} {
    utl::error FLW 963 [format "Setup misses by %.1f ps at global route, more than %s ps." [expr {-$setup}] \
        $::env(LANE_ROUTE_SETUP_MISS)]
}
