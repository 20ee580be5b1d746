# SCAN STITCH
# The chains are cut from the trial placement. The die is split into as many stripes as there are chains, west
# to east, with an equal number of scan flops each. Within a stripe a chain takes one clock domain after the
# other, clk_smp first, and runs through each domain in rows from north to south, turning at each row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        incr placed
    }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "SPARE_*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
    }
}
if {[llength $flops] < $chain_count} {
    utl::error FLW 921 "Only [llength $flops] scan flops for $chain_count chains."
}
set flops [lsort -integer -index 1 $flops]

set clock_order [lsort -unique [lmap flop $flops {lindex $flop 3}]]
set main_clock [[[$block findBTerm clk_smp] getNet] getName]
set clock_order [linsert [lsearch -all -inline -not -exact $clock_order $main_clock] 0 $main_clock]

set row_height [expr {round(5.4 * $dbu)}]
set top [[$block getDieArea] yMax]
set per_chain [expr {double([llength $flops]) / $chain_count}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lrange $flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]

    # ORDER
    set order {}
    foreach clock $clock_order {
        set rows {}
        foreach flop [lsearch -all -inline -exact -index 3 $stripe $clock] {
            lassign $flop inst x y
            set row [expr {($top - $y) / $row_height}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend rows [list $row $key $inst]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
            lappend order [lindex $entry 2]
        }
    }

    # No chain may end on the first stage of a synchronizer, since its output is then seen at a port.
    if {[llength $order] > 1 && [string match "*stage1*" [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    # WIRING
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$old getITerms] {
        if {[string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
    utl::info FLW 922 "Chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]."
}
