# SCAN STITCH
# Chain c enters at scan_in[c] on the west edge, runs through its share of the top's scan flops and then into
# scan_in[c] of u_lane0, which the RTL already chains through u_lane7 to scan_out[c].
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# TRIAL PLACEMENT
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        incr placed
    }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -density [place_density_with_lb_addon]
}

# SCAN FLOPS
# Each entry is a flop with its place and its weight. The second stage of a synchronizer rides behind its first
# stage, which then weighs two, so that the first stage feeds nothing else. Flops on hclk form one group, all
# others the second.
set hclk_net [[[$block findInst u_clocks.u_hclk_mux.u_mux] findITerm Y] getNet]
set smp_net [[[$block findInst u_clocks.u_smp_mux.u_mux] findITerm Y] getNet]
set second_stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "SDFH*" [[$inst getMaster] getName]] && [string match "*.stage2*" $name]} {
        dict set second_stages $name $inst
    }
}
set bus_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "SDFH*" [[$inst getMaster] getName]] || [dict exists $second_stages $name]} continue
    if {[string match "SPARE_*" $name]} continue
    lassign [$inst getLocation] x y
    set weight [expr {[dict exists $second_stages [string map {.stage1 .stage2} $name]] ? 2 : 1}]
    if {[[$inst findITerm CLK] getNet] eq $hclk_net} {
        lappend bus_flops [list $inst $x $y $weight]
    } else {
        lappend core_flops [list $inst $x $y $weight]
    }
}
set total 0
foreach flop [concat $bus_flops $core_flops] {
    incr total [lindex $flop 3]
}

# ORDER
# The hclk flops sit by the AHB-Lite pins in the south-west, and every chain takes an equal share of them, west
# to east, right after the main clk_smp register that it starts on (see below). The other flops are dealt out from north to south so that every chain ends up
# with the same number of stages, within one. Chain c runs east along the first half of its band and back west
# along the second, which brings it home to u_lane0.
proc take {flops weight} {
    set taken 0
    set count 0
    foreach flop $flops {
        if {$taken >= $weight} break
        incr taken [lindex $flop 3]
        incr count
    }
    list [lrange $flops 0 $count-1] [lrange $flops $count end] $taken
}
set bus_flops [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $bus_flops]]
set core_flops [lsort -integer -decreasing -index 2 $core_flops]
set bus_total 0
foreach flop $bus_flops {
    incr bus_total [lindex $flop 3]
}
set bus_shares {}
set core_shares {}
set bus_done 0
set done 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bus_end [expr {round(($chain + 1) * double($bus_total) / $chain_count)}]
    lassign [take $bus_flops [expr {$bus_end - $bus_done}]] share bus_flops taken
    lappend bus_shares $share
    incr bus_done $taken
    set chain_end [expr {round(($chain + 1) * double($total) / $chain_count)}]
    lassign [take $core_flops [expr {$chain_end - $done - $taken}]] share core_flops core_taken
    lappend core_shares $share
    incr done [expr {$taken + $core_taken}]
}

# PORT STAGES
# The registers that take the functional inputs, and those that take the lanes' outputs for the outputs and
# SRAMs, get clock trees of their own ahead of the main one, the input stage furthest. A chain that stepped
# from an earlier tree into a later one would need hold delay in every such step, so in each band a chain
# runs through the main registers, then the capture stage, then the input stage, each pass the other way.
source [file join [file dirname [info script]] top_inputs.tcl]
set stage_of {}
foreach role {input capture} insts [list [top_input_registers] [top_capture_registers]] {
    foreach inst $insts {
        dict set stage_of [$inst getName] $role
    }
}

# WIRING
# Each chain crosses from hclk to the clk_smp tree once. A latch open while hclk is low holds the last hclk
# stage for half a shift cycle there, since the two trees are balanced apart and shift hold is not repaired
# across them in the functional flow. The stage after the latch is always on clk_smp itself, so that the
# crossing stays within the hclk and clk_smp bounds of the constraints.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lmap flop [lindex $bus_shares $chain] {lindex $flop 0}]
    set bus_count [llength $order]
    set band [lindex $core_shares $chain]
    set stages [dict create main {} capture {} input {}]
    foreach flop $band {
        set name [[lindex $flop 0] getName]
        dict lappend stages [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "main"}] $flop
    }
    if {[llength [dict get $stages main]] == [llength $band]} {
        set half [expr {[llength $band] / 2}]
        set passes [list [lrange $band 0 $half-1] [lrange $band $half end]]
    } else {
        set passes [dict values $stages]
    }
    # The last pass runs west, home to u_lane0, so that the long way across the die falls behind the lockup
    # latch, where the hclk to clk_smp bound leaves it a whole period.
    set filled {}
    foreach flops $passes {
        if {[llength $flops]} {
            lappend filled $flops
        }
    }
    set passes $filled
    set core_order {}
    set direction [expr {[llength $passes] % 2 ? "-decreasing" : "-increasing"}]
    foreach flops $passes {
        lappend core_order {*}[lmap flop [lsort -integer $direction -index 1 $flops] {lindex $flop 0}]
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    # The chain starts and ends on a main clk_smp register, neither a port stage's nor a synchronizer's, so
    # that neither scan_in nor u_lane0 meets the hclk tree or a port stage's tree. The first is the one
    # furthest west, by the scan input, and the last the one that the chain reaches last.
    set plain {}
    foreach flop $band {
        set inst [lindex $flop 0]
        if {[lindex $flop 3] == 1 && ![dict exists $stage_of [$inst getName]]
                && [[$inst findITerm CLK] getNet] eq $smp_net} {
            dict set plain [$inst getName] [lindex $flop 1]
        }
    }
    if {[dict size $plain] < 2} {
        utl::error FLW 959 "Chain $chain has [dict size $plain] main clk_smp registers, two are needed."
    }
    set start [lindex [lsort -integer -stride 2 -index 1 $plain] 0]
    set index [lsearch -exact [lmap inst $core_order {$inst getName}] $start]
    set start [lindex $core_order $index]
    set core_order [lreplace $core_order $index $index]
    set names [lmap inst $core_order {$inst getName}]
    for {set index [expr {[llength $core_order] - 1}]} {![dict exists $plain [lindex $names $index]]} {incr index -1} {}
    lappend core_order [lindex $core_order $index]
    set core_order [lreplace $core_order $index $index]
    set first [lsearch -exact [lmap inst $core_order {[$inst findITerm CLK] getNet}] $smp_net]
    if {$first > 0} {
        set core_order [linsert [lreplace $core_order $first $first] 0 [lindex $core_order $first]]
    }
    set order [linsert $order 0 $start]
    set latch_at [expr {$bus_count ? $bus_count + 1 : -1}]
    lappend order {*}$core_order

    set port [$block findBTerm "scan_in\[$chain\]"]
    set lane_input [[$block findInst u_lane0] findITerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    $lane_input disconnect
    set index 0
    set length 0
    foreach inst $order {
        if {$index == $latch_at} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup$chain"]
            [$latch findITerm CLK] connect $hclk_net
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup${chain}_q"]
            [$latch findITerm Q] connect $previous
        }
        set stages [list $inst]
        set second [string map {.stage1 .stage2} [$inst getName]]
        if {$second ne [$inst getName] && [dict exists $second_stages $second]} {
            lappend stages [dict get $second_stages $second]
            dict unset second_stages $second
        }
        foreach stage $stages {
            [$stage findITerm SI] connect $previous
            set output [$stage findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$stage getId]"]
                $output connect $previous
            }
            incr length
        }
        incr index
    }
    $lane_input connect $previous
    utl::info FLW 955 "Chain $chain: $length top stages ($bus_count on hclk), then u_lane0."
}
if {[dict size $second_stages]} {
    utl::error FLW 956 "Second synchronizer stages without their first: [join [dict keys $second_stages] {, }]."
}

# SCAN ENABLE TO THE LANES
# scan_en comes in at the middle of the north edge and reaches the lanes' pins along the row, up to 390 um
# away. The constraints hold scan_en by case analysis in both modes and give it no budget, so only the
# electrical limits bind these wires. The lane pins get a net of their own, apart from the 6,000 top scan flops,
# driven by a buffer at the port, which the placement's repair then buffers along the row.
set se_net [$block findNet scan_en]
set se_box [[$block findBTerm scan_en] getBBox]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_lanes_root]
set lane_se_net [odb::dbNet_create $block scan_en_lanes]
[$root findITerm A] connect $se_net
[$root findITerm Y] connect $lane_se_net
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min([$core xMax] - [[$root getMaster] getWidth], [$se_box xMin]))}]
set root_y [expr {[$core yMax] - 2 * [[$root getMaster] getHeight]}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set moved 0
foreach iterm [$se_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "tr_lane"} {
        $iterm disconnect
        $iterm connect $lane_se_net
        incr moved
    }
}
if {$moved != 8} {
    utl::error FLW 957 "scan_en reaches $moved lane pins, expected 8."
}
utl::info FLW 958 "scan_en reaches the eight lanes through scan_en_lanes_root."
