# USEFUL SKEW
# The top's longest paths run across the die, from a lane at one end to an SRAM at the other, and no repair
# makes their wires faster. An SRAM at the end of such a path takes its clock later, by delay cells at its
# clock pin, as far as the paths that start from it leave room. Registers keep their place: scan_en reaches
# every one of them, and sign-off holds registers on port paths to the mean arrival. Hold repair follows.
set ::top_late_cells {}
proc top_late_clocks {margin limit step} {
    set block [ord::get_db_block]
    set moved {}
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1]
    foreach path $paths {
        set inst [get_property [$path endpoint] instance]
        set name [get_full_name $inst]
        if {$name eq "" || [dict exists $moved $name]} {
            continue
        }
        dict set moved $name 0
        set cell [$block findInst $name]
        if {![[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq "tr_lane"} {
            continue
        }
        set clock_term NULL
        foreach term [$cell getITerms] {
            if {[[$term getMTerm] getName] eq "clk" && [$term getNet] ne "NULL"} {
                set clock_term $term
            }
        }
        if {$clock_term eq "NULL"} {
            continue
        }
        set clock_pin [get_pins $name/[[$clock_term getMTerm] getName]]
        set need [expr {$margin - [$path slack] * 1e12}]
        set onward [lindex [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1] 0]
        # the limit counts the cells that earlier rounds put at this clock pin
        set done [expr {[dict exists $::top_late_cells $name] ? [dict get $::top_late_cells $name] : 0}]
        set left [expr {$limit - $done * $step}]
        set room [expr {$onward eq "" ? $left : min($left, [$onward slack] * 1e12 - $margin)}]
        set count [expr {int(ceil(min($need, $room) / $step))}]
        if {$count < 1} {
            continue
        }
        lassign [$clock_term getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set i 0} {$i < $count} {incr i} {
            set buffer [insert_buffer -buffer_cell $::env(TOP_DELAY_CELL) -load_pins $clock_pin -location $location \
                -buffer_name late_clock -net_name late_clock]
            set_dont_touch $buffer
        }
        dict set moved $name $count
        dict set ::top_late_cells $name [expr {$done + $count}]
        utl::info FLW 996 [format "%s misses setup by %.1f ps: clock %d cells later, %.1f ps left on its own paths." \
            $name [expr {-[$path slack] * 1e12}] $count [expr {$room + $margin}]]
    }
    return [tcl::mathop::+ 0 {*}[dict values $moved]]
}
