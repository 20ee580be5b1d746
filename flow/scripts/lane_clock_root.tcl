# DIVIDER CELLS
# Each divided clock is generated on a clock mux, whose data input is a divider flop behind an inverter. These
# cells sit at the clk_smp pin, ahead of the clk_smp tree, and are made strong and fast, since their delay adds
# to every divided leaf. They are fixed, so that the tree builder does not pull the muxes to their trees.
proc driving_inst {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            return $inst
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
}

# Returns, for each generated clock, its name, mux, divider flop and the mux input that the divider drives.
proc lane_dividers {} {
    set block [ord::get_db_block]
    set dividers {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        set mux [$block findInst [get_full_name [get_property [get_property $clock sources] instance]]]
        set flop NULL
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set inst [driving_inst $iterm]
                if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
                    set flop $inst
                    set divided_input $iterm
                }
            }
        }
        if {$flop eq "NULL"} {
            utl::error FLW 952 "No divider flop drives the clock mux [$mux getName]."
        }
        lappend dividers [list [get_name $clock] $mux $flop $divided_input]
    }
    return $dividers
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm clk_smp] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [$pin_box xMin]
set y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]

set divider_cells {}
foreach divider [lane_dividers] {
    lassign $divider clock mux flop divided_input
    $flop swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_SL]
    $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
    set cells [list $flop $mux]
    set inverter [[[$divided_input getNet] getFirstOutput] getInst]
    if {$inverter ne $flop} {
        $inverter swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
        lappend cells $inverter
    }
    lappend divider_cells $clock $cells
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set y [expr {$y - $row_height}]
}
detailed_placement
foreach {clock cells} $divider_cells {
    foreach inst $cells {
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] cell_x cell_y
        utl::info FLW 954 [format "%s: %s at %.2f %.2f." $clock [$inst getName] \
            [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}]]
    }
}
