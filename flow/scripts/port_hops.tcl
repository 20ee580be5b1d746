# Hold at the fast corner by hop: every hold path is put in a group by the kind of its start and end (port,
# lane, SRAM or register), and each group gives its paths, its worst slack and the hold that its paths lack
# against the repairs' margin.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(RC_SCRIPT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set margin $::env(MARGIN)

proc hop_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[$master getName] eq "tr_lane"} {
        return lane
    } elseif {[$master isBlock]} {
        return sram
    }
    return register
}

# GROUPS
set groups {}
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1000]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set hop "[hop_kind $start] -> [hop_kind $end]"
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $groups $hop]} {
        dict set groups $hop [list 0 1e9 0 0.0]
    }
    lassign [dict get $groups $hop] count worst short lacking
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < $margin} {
        incr short
        set lacking [expr {$lacking + $margin - $slack}]
    }
    dict set groups $hop [list $count $worst $short $lacking]
}
if {![dict size $groups]} {
    puts "FAIL no hold paths found"
    exit 1
}

puts [format "HOPS %s, hold at FF against a margin of %s ps" [file tail $::env(ODB)] $margin]
puts [format "%-22s %8s %10s %8s %12s" hop paths worst_ps short lacking_ps]
foreach hop [lsort [dict keys $groups]] {
    lassign [dict get $groups $hop] count worst short lacking
    puts [format "%-22s %8d %10.1f %8d %12.0f" $hop $count $worst $short $lacking]
}
