read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PROJECT_DIR)/flow/scripts/set_rc.tcl
estimate_parasitics -placement

# SLACK BY CLOCK
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set setup [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] 0]
    puts [format "clock %-9s setup WNS %8.1f ps   hold WNS %8.1f ps" $clock \
        [expr {$setup eq "" ? 0 : [$setup slack] * 1e12}] [expr {$hold eq "" ? 0 : [$hold slack] * 1e12}]]
}
report_tns
report_wns

# WORST PATHS
# One line a path: slack, stages, and the cells from start to end.
set ends [lsort -real -index 0 [lmap path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10] {
    list [$path slack] $path
}]]
foreach entry [lrange $ends 0 9] {
    set path [lindex $entry 1]
    set cells {}
    foreach pin [[$path path] pins] {
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    puts [format "%7.1f ps  %3d stages  %s -> %s" [expr {[$path slack] * 1e12}] [llength $cells] \
        [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]]]
    puts "    [join [lreverse [lmap cell $cells {regsub {_ASAP7_75t_} $cell _}]] { }]"
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CONGESTION
regexp -line {^export\s+MIN_ROUTING_LAYER\s*=\s*(\S+)} [read [open $::env(CONFIG)]] -> bottom
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} [read [open $::env(CONFIG)]] -> top
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT_DIR)/congestion.rpt
