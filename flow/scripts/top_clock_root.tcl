# CLOCK ROOTS
# The clock selects of clk_smp and hclk and the top's divider with its select sit together at the clk_smp and
# scan_clk pins, ahead of every tree, so that in shift scan_clk reaches both trees at once. hclk comes to its
# select from the west edge through a chain of buffers built after the tree. The cells are made strong and fast
# and fixed there, since their delay adds to every leaf behind them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Follows buffers and inverters back from an input pin to the cell that drives them.
proc top_driving_inst {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net NULL
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    return NULL
}

# The select that a port's clock enters first.
proc top_port_select {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match "AO22*" [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 971 "No clock select takes the port $port."
}

proc place_fixed {insts x y} {
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

set smp_select [top_port_select clk_smp]
set hclk_select [top_port_select hclk]

# Each generated clock stands on a select whose other input comes from a divider flop.
set ::top_dividers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    set select [$block findInst [get_full_name [get_property [get_property $clock sources] instance]]]
    foreach iterm [$select getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set flop [top_driving_inst $iterm]
        if {$flop ne "NULL" && [[$flop getMaster] isSequential]} {
            lappend ::top_dividers [list [get_name $clock] $select $flop $iterm]
        }
    }
}
if {![llength $::top_dividers]} {
    utl::error FLW 972 "No divider flop drives a generated clock."
}

set pin_box [[$block findBTerm clk_smp] getBBox]
set x [$pin_box xMin]
set y [expr {[$core yMax] - 2 * $row_height}]
$smp_select swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
place_fixed [list $smp_select] $x $y
set root_cells [list $smp_select]
set divider_flops {}
foreach divider $::top_dividers {
    lassign $divider clock select flop divided_input
    set y [expr {$y - $row_height}]
    $flop swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_SL]
    $select swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
    set cells [list $flop $select]

    # The select takes the divider from a driver of its own beside the flop, whatever buffers and inverters
    # synthesis and placement put between them. Behind an INVx1 that also served logic elsewhere, clk_det came
    # out 185 ps late.
    set inversions 0
    set net [$divided_input getNet]
    set chain {}
    while {[set driver [[$net getFirstOutput] getInst]] ne $flop} {
        if {[string match "INV*" [[$driver getMaster] getName]]} {
            incr inversions
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    set master [expr {$inversions % 2 ? "INVx3_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
    set driver [odb::dbInst_create $block [$db findMaster $master] ${clock}_divider_out]
    set divided_net [odb::dbNet_create $block ${clock}_divided]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $divided_net
    $divided_input disconnect
    $divided_input connect $divided_net
    foreach inst $chain {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    lappend cells $driver
    place_fixed $cells $x $y
    lappend root_cells {*}$cells
    lappend divider_flops $flop
}

# DIVIDER INPUTS
# A divider flop is clocked at the root, some 450 ps ahead of the main tree's registers that feed it, so its
# input cone must be short. Placement timed it with ideal clocks and left it wherever the counter's other loads
# drew it. The cone's cells and registers are moved beside the root before the tree is built.
proc top_input_cone {inst depth kept} {
    set cone {}
    if {$depth == 0} {
        return $cone
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        # Drivers of wide nets, such as the scan_mode buffers, stay where their other loads are.
        set source [$driver getInst]
        if {$source in $kept || [$source isFixed] || [$source getName] in $cone
            || [llength [[$iterm getNet] getITerms]] > 8} {
            continue
        }
        lappend cone [$source getName]
        if {![[$source getMaster] isSequential]} {
            lappend cone {*}[top_input_cone $source [expr {$depth - 1}] $kept]
        }
    }
    return [lsort -unique $cone]
}
set cone_y [expr {$y - 2 * $row_height}]
foreach flop $divider_flops {
    foreach name [top_input_cone $flop 4 $root_cells] {
        [$block findInst $name] setLocation $x $cone_y
        utl::info FLW 976 "Divider input cell $name moved beside the root."
    }
}
$hclk_select swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
place_fixed [list $hclk_select] $x [expr {$y - $row_height}]
lappend root_cells $hclk_select
detailed_placement

# SHIFT CLOCK
# Placement buffered scan_clk as data on its way to each select. With the selects together, those buffers are
# taken out behind the port's own buffer, so that both selects see the same edge.
proc top_buffer_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}
set scan_root [[$block findBTerm scan_clk] getNet]
set removed {}
foreach select [list $smp_select $hclk_select] {
    foreach iterm [$select getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set chain [top_buffer_chain $iterm]
        if {![llength $chain] || [[[lindex $chain end] findITerm A] getNet] ne $scan_root} {
            continue
        }
        set port_buffer [lindex $chain end]
        $iterm connect [[$port_buffer findITerm Y] getNet]
        foreach inst [lrange $chain 0 end-1] {
            dict set removed [$inst getName] $inst
        }
    }
}
foreach inst [dict values $removed] {
    set nets [lmap term [$inst getITerms] {$term getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
utl::info FLW 975 "[dict size $removed] buffers taken off scan_clk between its port and the clock selects."

foreach inst $root_cells {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] cell_x cell_y
    utl::info FLW 973 [format "%s at %.2f %.2f." [$inst getName] [expr {double($cell_x) / $dbu}] \
        [expr {double($cell_y) / $dbu}]]
}

# PINS LEFT OFF THE TREES
# The tree builder would put the lanes and SRAMs on one macro tree with the registers' and clock the SRAMs
# early. Lane clock pins get a trunk of their own after the tree, and each SRAM is hung on a leaf of its
# register tree. The divider flops and the selects' shift inputs are joined again after the tree too, so that
# the builder sees no clock behind a gate.
set ::top_detached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tr_lane"} {
        set iterm [$inst findITerm clk_smp]
        lappend ::top_detached [list lane $iterm [$iterm getNet]]
        $iterm disconnect
    } elseif {[$master isBlock]} {
        set iterm [$inst findITerm clk]
        lappend ::top_detached [list sram $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
foreach divider $::top_dividers {
    lassign $divider clock select flop divided_input
    set iterm [$flop findITerm CLK]
    lappend ::top_detached [list divider $iterm [$iterm getNet]]
    $iterm disconnect
    foreach iterm [$select getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $divided_input
                && [[$iterm getNet] getName] eq [[[$smp_select findITerm Y] getNet] getName]} {
            lappend ::top_detached [list shift $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# The registers that take the functional inputs, and those that take the lanes' outputs on their way to the
# outputs and SRAMs, get trees of their own after the main one, each set ahead of it.
source [file join [file dirname [info script]] top_inputs.tcl]
set smp_net [[$smp_select findITerm Y] getNet]
foreach role {input capture} insts [list [top_input_registers] [top_capture_registers]] {
    foreach inst $insts {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] eq $smp_net} {
            lappend ::top_detached [list $role $iterm $smp_net]
            $iterm disconnect
        }
    }
}
utl::info FLW 974 "[llength $::top_detached] clock pins are kept off the tree builder."

# TREE ROOTS
# The trees of clk_smp and hclk start at the outputs of their clock selects. The divided clocks get theirs in a
# second pass once their divider is clocked again.
set ::top_root_nets [list [[$smp_select findITerm Y] getNet] [[$hclk_select findITerm Y] getNet]]
set ::env(CTS_ARGS) [list -clk_nets [lmap net $::top_root_nets {$net getName}] -no_insertion_delay \
    -buf_list $::env(CTS_BUF_LIST)]
