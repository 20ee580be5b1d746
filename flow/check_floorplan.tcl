read_db $::env(ODB)
set level $::env(LEVEL)
set stage $::env(STAGE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc microns {value} {
    format %.3f [expr {$value / $::dbu}]
}

# Settings are read from the level's flow configuration.
set config [read [open $::env(CONFIG)]]
proc setting {name {default ""}} {
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)\$" $::config -> value]} {
        return $default
    }
    string trim $value
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "core %.2f x %.2f um, aspect %.2f, cells %.0f um2, utilization %.1f%%" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect $cell_area $utilization]
if {$level eq "tr_top"} {
    # The top's own cells share the core with the macros, so they are measured against the area left free.
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
        }
    }
    set free [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set all [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "macros %.0f um2, cells over the free core %.1f%%, all over the core %.1f%%" $macro_area $free $all]
    set width_to_height [expr {double([$die dx]) / [$die dy]}]
    if {$width_to_height < 3.0 || $width_to_height > 4.0} {
        fail [format "the die is %.2f wide to 1 tall, not about 3.5" $width_to_height]
    }
}
# The lane's utilization is that of the routed lane, cells without fill and taps over the core. The placed lane
# has no tree and no repair buffers yet, which took about 4% of the cells in release 1.1, so there it only has
# to lie between 50% and the upper bound.
if {$level eq "tr_lane"} {
    if {$stage eq "routed" && abs($utilization - 54.0) > 0.5} {
        fail [format "utilization %.1f%% is not within half a point of 54%%" $utilization]
    } elseif {$stage eq "placed" && ($utilization < 50.0 || $utilization > 54.5)} {
        fail [format "utilization %.1f%% at placement is not between 50%% and 54.5%%" $utilization]
    } elseif {$stage ni {placed routed}} {
        fail "stage $stage is neither placed nor routed"
    }
    if {$aspect < 1.5 || $aspect > 1.7} {
        fail [format "the core is %.2f tall to 1 wide, not about 1.6" $aspect]
    }
}

# THRESHOLD MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor] && ![string match "TAPCELL*" $name]} {
        incr cells
        if {$flavor eq "SL"} {
            incr slvt
        }
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > 32} {
    fail [format "SLVT takes %.1f%% of the cells, over 32%%" $share]
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set expected [dict get {tr_lane M6 tr_top M7} $level]
if {$top_layer ne $expected} {
    fail "MAX_ROUTING_LAYER is $top_layer, not $expected"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
            }
        }
    }
}
if {$level eq "tr_lane"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set layers {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    lappend layers [[$wire getTechLayer] getName]
                }
            }
        }
        if {[lindex [lsort -dictionary -unique $layers] end] ne "M6"} {
            fail "supply [$net getName] does not reach M6"
        }
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
        if {[lsort -unique $pin_layers] ne "M6"} {
            fail "supply [$net getName] has pins on [lsort -unique $pin_layers], not on M6 alone"
        }
    }
}

# PINS
proc pin_box {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || ![llength [$bpin getBoxes]]} {
        return {}
    }
    set box [lindex [$bpin getBoxes] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    set die $::die
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    return inside
}

if {$level eq "tr_lane"} {
    # The order is the lane port table of the interface note, bus bits ascending from west to east.
    set text [read [open $::env(PROJECT_DIR)/doc/interface.rst]]
    set start [string first "Lane ports\n---" $text]
    set end [string first "\nRegisters\n---" $text]
    set order {}
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*\* - (``.*)$} $line -> cell]} {
            foreach {-> name} [regexp -all -inline {``(\w+)(?:\[\d+:\d+\])?``} $cell] {
                lappend order $name
            }
        }
    }
    set expected_names {}
    foreach base $order {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${base}(?:\\\[(\\d+)\\\])?\$" [$bterm getName] -> index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend expected_names [lindex $bit 1]
        }
    }
    set signal_count [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
    if {[llength $expected_names] != $signal_count} {
        fail "the interface note names [llength $expected_names] lane ports, the layout has $signal_count"
    }
    set placed {}
    foreach name $expected_names {
        set box [pin_box [$block findBTerm $name]]
        if {![llength $box]} {
            fail "pin $name is not placed"
            continue
        }
        if {[edge_of $box] ne "north"} {
            fail "pin $name is on the [edge_of $box] edge, not the north"
        }
        if {[lindex $box 4] ni {M5 M3}} {
            fail "pin $name is on [lindex $box 4], not M5 or M3"
        }
        lappend placed [list $name [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [lindex $box 4]]
    }
    set previous {}
    set last_on_layer [dict create]
    foreach pin $placed {
        lassign $pin name x layer
        if {[llength $previous] && $x <= [lindex $previous 1]} {
            fail "pin $name is not east of [lindex $previous 0]"
        }
        if {[dict exists $last_on_layer $layer] && $x - [dict get $last_on_layer $layer] < round(0.144 * $dbu)} {
            fail "pin $name is closer than 0.144 um to its neighbour on $layer"
        }
        dict set last_on_layer $layer $x
        set previous $pin
    }
    puts "pins: [llength $placed] checked against the lane port table"
}

if {$level eq "tr_top"} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [pin_box $bterm]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength $box]} {
            fail "pin $name is not placed"
        } elseif {[regexp {^(bmap_|ahb_)} $name] && [edge_of $box] ne "west"} {
            fail "pin $name is on the [edge_of $box] edge, not the west"
        } elseif {[regexp {^(smp_in_|smp_out_|bin_in_)} $name] && [edge_of $box] ne "north"} {
            fail "pin $name is on the [edge_of $box] edge, not the north"
        }
    }

    # Each bit of a lane's sample words stands straight above the lane pin that carries it, which puts the
    # words lane-major from west to east in the lane's own order.
    set tolerance [expr {round(0.024 * $dbu)}]
    set word_pins 0
    set astray {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tr_lane" || ![regexp {u_lane(\d)$} [$inst getName] -> k]} {
            continue
        }
        set origin [lindex [$inst getLocation] 0]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {![regexp {^(smp_in_data|smp_out_data|smp_out_valid)(?:\[(\d+)\])?$} [$mterm getName] -> bus bit]} {
                continue
            }
            set port [expr {$bus eq "smp_out_valid" ? "smp_out_valid\[$k\]" : "$bus\[[expr {128 * $k + $bit}]\]"}]
            set box [pin_box [$block findBTerm $port]]
            if {![llength $box]} {
                continue
            }
            set lane_box [$mterm getBBox]
            set x [expr {$origin + ([$lane_box xMin] + [$lane_box xMax]) / 2}]
            if {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $x) > $tolerance} {
                lappend astray "$port ([$inst getName]/[$mterm getName])"
            } else {
                incr word_pins
            }
        }
    }
    if {[llength $astray]} {
        fail "[llength $astray] sample word pins are not above their lane pins, first [lindex $astray 0]"
    }
    if {$word_pins != 2056} {
        fail "$word_pins sample word pins stand above their lane pins, not 2056"
    }

    # The bins come in the middle of the north edge, in ascending order, above the bin SRAMs.
    set bin_names [list bin_in_valid]
    for {set i 0} {$i < 88} {incr i} {
        lappend bin_names "bin_in_data\[$i\]"
    }
    set bin_x {}
    foreach name $bin_names {
        set box [pin_box [$block findBTerm $name]]
        if {[llength $box]} {
            lappend bin_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        }
    }
    if {$bin_x ne [lsort -integer $bin_x]} {
        fail "the bins-in pins are not in ascending order from west to east"
    }
    set bank_x {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
            lappend bank_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        }
    }
    if {[llength $bin_x] && [llength $bank_x]} {
        set middle [expr {([lindex $bin_x 0] + [lindex $bin_x end]) / 2}]
        if {$middle < [tcl::mathfunc::min {*}$bank_x] || $middle > [tcl::mathfunc::max {*}$bank_x]} {
            fail "the bins-in pins are centred at [microns $middle] um, not above the bin SRAMs"
        }
    }
    puts "pins: $word_pins sample word pins above their lane pins, [llength $bin_x] bins-in pins"
}

# MACROS AND KEEP-OUTS
# No cell but taps and fill may stand within the halo around a macro. The platform's halo of 10 um holds
# unless the configuration gives another.
set halo [expr {round([lindex [setting MACRO_PLACE_HALO 10] 0] * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        lappend cells [$inst getBBox]
    }
}
set lanes {}
set context_srams {}
set bin_srams {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "tr_lane"} {
        lappend lanes [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        if {$orient ne "R0"} {
            fail "lane $name is placed $orient, not R0"
        }
    } else {
        if {$orient ni {R0 MY}} {
            fail "SRAM $name is placed $orient, not upright"
        }
        if {[string match "fakeram_32x46" [[$inst getMaster] getName]]} {
            lappend bin_srams $inst
        } else {
            lappend context_srams $inst
        }
    }
    foreach near $cells {
        if {[$near xMax] > [$box xMin] - $halo && [$near xMin] < [$box xMax] + $halo
                && [$near yMax] > [$box yMin] - $halo && [$near yMin] < [$box yMax] + $halo} {
            fail "a cell at [microns [$near xMin]] [microns [$near yMin]] um lies within the keep-out of $name"
            break
        }
    }
}

# The lanes stand in one row on the south edge of the core, west to east, with the context SRAMs west of
# u_lane0 and the bin SRAMs in the strip above the row.
if {[llength $lanes]} {
    set lanes [lsort -integer -index 1 $lanes]
    if {[lmap lane $lanes {lindex $lane 0}] ne [lmap k {0 1 2 3 4 5 6 7} {set k u_lane$k}]} {
        fail "the lanes are not u_lane0 to u_lane7 from west to east"
    }
    if {[lindex $lanes 0 3] != [$core yMin]} {
        set offset [microns [expr {[lindex $lanes 0 3] - [$core yMin]}]]
        fail "the lane row stands $offset um above the core's south edge"
    }
    for {set k 1} {$k < [llength $lanes]} {incr k} {
        set channel [expr {[lindex $lanes $k 1] - [lindex $lanes $k-1 2]}]
        if {$channel > 12 * $dbu} {
            fail "the channel west of [lindex $lanes $k 0] is [microns $channel] um, over 12 um"
        }
        if {[lindex $lanes $k 3] != [lindex $lanes 0 3]} {
            fail "[lindex $lanes $k 0] is not in the row of u_lane0"
        }
    }
    foreach inst $context_srams {
        if {[[$inst getBBox] xMax] > [lindex $lanes 0 1]} {
            fail "SRAM [$inst getName] is not west of u_lane0"
        }
    }
    set row_top [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 4}]]
    foreach inst $bin_srams {
        if {[[$inst getBBox] yMin] < $row_top} {
            fail "SRAM [$inst getName] is not in the strip above the lanes"
        }
    }
    set channels [lmap west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
        microns [expr {[lindex $east 1] - [lindex $west 2]}]
    }]
    puts "lanes: [llength $lanes] in one row, channels [join [lsort -unique $channels] {, }] um"
}

# SCAN CHAINS
# Each chain runs from scan_in[c] through scan inputs to scan_out[c]. Buffers and inverters may stand between,
# a lockup latch passes the chain from its D to its Q, and a lane passes chain c from its scan_in[c] to its
# scan_out[c]. At the top, chain c runs through the top's own flops and then through u_lane0 to u_lane7.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend found [list iterm $iterm]
            }
        }
        foreach bterm [$current getBTerms] {
            lappend found [list bterm $bterm]
        }
    }
    return $found
}

# The next stage of chain c after a net: a flop, a latch, a lane or the end, each with the net it drives.
proc next_stage {net chain} {
    set stages {}
    foreach load [loads_through_buffers $net] {
        lassign $load kind term
        if {$kind eq "bterm"} {
            if {[$term getName] eq "scan_out\[$chain\]"} {
                lappend stages [list end {} NULL]
            }
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} {
            lappend stages [list flop $inst [[$inst findITerm QN] getNet]]
        } elseif {[string match "DLL*" [$master getName]] && $pin eq "D"} {
            lappend stages [list latch $inst [[$inst findITerm Q] getNet]]
        } elseif {[$master isBlock] && $pin eq "scan_in\[$chain\]"} {
            lappend stages [list lane $inst [[$inst findITerm "scan_out\[$chain\]"] getNet]]
        } elseif {[$master isBlock] && [string match "scan_in*" $pin]} {
            lappend stages [list wrong $inst NULL]
        }
    }
    return $stages
}

set chain_ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]
if {[llength $chain_ports] != 8} {
    fail "there are [llength $chain_ports] scan inputs, not 8"
}
# Spare flops stay out of the chains.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "SPARE_*" [$inst getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set block_names [lsort -dictionary [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "tr_lane" ? [$inst getName] : [continue]}
}]]
set lengths {}
set latches 0
for {set chain 0} {$chain < [llength $chain_ports]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set passed {}
    set order {}
    set kind ""
    while {$net ne "NULL"} {
        set stages [next_stage $net $chain]
        if {[llength $stages] != 1} {
            set kind [expr {[llength $stages] ? "fork" : "open"}]
            break
        }
        lassign [lindex $stages 0] kind inst net
        if {$kind eq "end"} {
            break
        } elseif {$kind eq "wrong"} {
            fail "chain $chain enters [$inst getName] on another chain's scan input"
            break
        } elseif {$kind eq "lane"} {
            lappend passed [$inst getName]
            continue
        } elseif {$kind eq "latch"} {
            incr latches
            continue
        }
        set name [$inst getName]
        if {[llength $passed]} {
            fail "chain $chain reaches the top flop $name after [lindex $passed end]"
            break
        }
        if {[dict get $scan_flops $name]} {
            fail "scan flop $name is on two chains"
            break
        }
        dict set scan_flops $name 1
        lappend order $name
        incr length
    }
    if {$kind ne "end"} {
        fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    if {$passed ne $block_names} {
        set through [expr {[llength $passed] ? [join $passed {, }] : {no lane}}]
        fail "chain $chain passes $through, not [join $block_names {, }]"
    }

    # A synchronizer's first stage must hand the chain to its own second stage, so that it feeds no other flop.
    foreach first $order second [lrange $order 1 end] {
        if {[regexp {^(.*)\.stage1(.*)$} $first -> head tail]} {
            if {![string match "$head.stage2*" $second]} {
                set next [expr {$second eq {} ? {its end} : $second}]
                fail "chain $chain goes from the synchronizer stage $first to $next"
            }
        }
    }

    # At the top each chain starts and ends on a register that the clk_smp select clocks, so that the scan
    # ports and u_lane0 time against clk_smp and not against hclk.
    if {$level eq "tr_top" && $stage eq "placed" && [llength $order]} {
        set smp_net [[[$block findInst u_clocks.u_smp_mux.u_mux] findITerm Y] getNet]
        foreach end {first last} name [list [lindex $order 0] [lindex $order end]] {
            if {[[[$block findInst $name] findITerm CLK] getNet] ne $smp_net} {
                fail "chain $chain has its $end flop $name off the clk_smp select"
            }
        }
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths differ by more than one flop: $lengths"
}
puts "chains: [llength $lengths], own flops $lengths, $latches lockup latches, [llength $block_names] lanes each"

# scan_en reaches every scan flop's SE, and the test enable (also SE) of every integrated clock gate, so that
# the gated registers shift.
proc clock_gate {master} {
    set cell [get_lib_cells -quiet */[$master getName]]
    expr {[llength $cell] && [get_property [lindex $cell 0] is_clock_gate]}
}
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
set gates_enabled 0
set lane_enables 0
foreach load [loads_through_buffers $scan_enable] {
    lassign $load kind term
    if {$kind eq "iterm" && [[$term getMTerm] getName] eq "SE"} {
        if {[clock_gate [[$term getInst] getMaster]]} {
            incr gates_enabled
        } else {
            incr enabled
        }
    } elseif {$kind eq "iterm" && [[$term getMTerm] getName] eq "scan_en"
            && [[[$term getInst] getMaster] isBlock]} {
        incr lane_enables
    }
}
if {$enabled != [dict size $scan_flops]} {
    fail "scan_en reaches $enabled of [dict size $scan_flops] scan enables"
}
set gates [llength [lmap inst [$block getInsts] {expr {[clock_gate [$inst getMaster]] ? $inst : [continue]}}]]
if {$gates_enabled != $gates} {
    fail "scan_en reaches the test enables of $gates_enabled of $gates clock gates"
}
puts "scan enables: $enabled scan flops, $gates_enabled of $gates clock gates"
if {$lane_enables != [llength $block_names]} {
    fail "scan_en reaches $lane_enables of [llength $block_names] lanes"
}

# SPARE CELLS
# Spare cells are found by their name prefix, SPARE_Gnn_FUNCTION_n for logic and flops and SPARE_Gnn_TIELO and
# _TIEHI for a group's ties. Each stands fixed, its inputs on its group's TIELO net but a flop's clock, its
# output open, and the logic and ties under dont_touch. Together they take at least 1% of the other cells' area,
# and every point of the rows within SPARE_AREAS lies within SPARE_REACH_UM (Manhattan) of a group.
set spare_kinds {}
set spare_groups {}
set bound_spares {}
set spare_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {^SPARE_(G\d+)_([A-Z0-9]+)} $name -> group kind]} {
        set other_area [expr {$other_area + $area}]
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict incr spare_kinds $kind
    set box [$inst getBBox]
    if {[dict exists $spare_groups $group]} {
        lassign [dict get $spare_groups $group] x0 y0 x1 y1
        dict set spare_groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set spare_groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "spare cell $name is [$inst getPlacementStatus], not fixed"
    }
    set tie "SPARE_${group}_TIE0"

    # A spare whose output drives a load has been bound by a metal change. Only the check of a metal ECO's
    # layout (ALLOW_BOUND_SPARES) takes it, fixed and unmoved; every other layout keeps all spares free.
    set bound 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$kind ne "TIELO" && [[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"
                && [llength [$net getITerms]] > 1} {
            set bound 1
        }
    }
    if {$bound} {
        if {[info exists ::env(ALLOW_BOUND_SPARES)]} {
            lappend bound_spares $name
        } else {
            fail "spare cell $name drives a load, so it is no longer free"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$kind eq "TIELO"} {
            set wanted $tie
        } elseif {$kind eq "DFF" && [$mterm getName] eq "CLK"} {
            if {$net_name eq "" || $net_name eq $tie} {
                fail "spare flop $name has no clock"
            }
            continue
        } elseif {[$mterm getIoType] eq "INPUT"} {
            set wanted $tie
        } else {
            set wanted ""
        }
        if {$net_name ne $wanted} {
            fail "spare cell $name pin [$mterm getName] is on '$net_name', not '$wanted'"
        }
    }
    if {$kind ne "DFF" && ![$inst isDoNotTouch]} {
        fail "spare cell $name has no dont_touch"
    }
}
if {[dict size $spare_groups] == 0} {
    fail "there are no spare cells"
} else {
    set share [expr {100.0 * $spare_area / $other_area}]
    puts [format "spare cells: %d groups, %s, %.1f um2, %.2f%% of the other cells' area" [dict size $spare_groups] \
        [join [lmap {kind number} [lsort -stride 2 -index 0 $spare_kinds] {string cat "$number $kind"}] ", "] \
        $spare_area $share]
    if {$share < 1.0} {
        fail [format "spare cells take %.2f%% of the other cells' area, under 1%%" $share]
    }
    puts "spare cells bound by metal changes: [llength $bound_spares] [join $bound_spares { }]"
    # The plan's count of each kind: SPARE_GROUPS gives the logic and flop groups, each with its two ties.
    lassign [setting SPARE_GROUPS] logic_groups flop_groups
    set planned [dict create TIELO [expr {$logic_groups + $flop_groups}] TIEHI [expr {$logic_groups + $flop_groups}]]
    foreach {groups items} [list $logic_groups [setting SPARE_GROUP] $flop_groups [setting SPARE_FLOP_GROUP]] {
        foreach item $items {
            if {[regexp {^\$\(SPARE_GROUP\)$} $item]} {
                set item [setting SPARE_GROUP]
            }
            foreach part $item {
                lassign [split $part :] kind number
                dict incr planned $kind [expr {$groups * $number}]
            }
        }
    }
    foreach kind [lsort -unique [concat [dict keys $planned] [dict keys $spare_kinds]]] {
        set want [expr {[dict exists $planned $kind] ? [dict get $planned $kind] : 0}]
        set have [expr {[dict exists $spare_kinds $kind] ? [dict get $spare_kinds $kind] : 0}]
        if {$want != $have} {
            fail "$have spare cells of kind $kind, the plan has $want"
        }
    }
    if {[dict size $spare_groups] != $logic_groups + $flop_groups} {
        fail "[dict size $spare_groups] spare groups, the plan has [expr {$logic_groups + $flop_groups}]"
    }

    # Every point of the rows in the planned areas, sampled every micron, against the nearest group.
    set reach [setting SPARE_REACH_UM]
    set boxes [dict values $spare_groups]
    set worst 0.0
    set worst_at {}
    set points 0
    foreach {ax0 ay0 ax1 ay1 columns grid_rows} [setting SPARE_AREAS] {
        set ax0 [expr {$ax0 * $dbu}]
        set ax1 [expr {$ax1 * $dbu}]
        set ay0 [expr {$ay0 * $dbu}]
        set ay1 [expr {$ay1 * $dbu}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y < $ay0 || $y > $ay1} continue
            set x0 [expr {max([$box xMin], $ax0)}]
            set x1 [expr {min([$box xMax], $ax1)}]
            for {set x $x0} {$x <= $x1} {set x [expr {$x + $dbu}]} {
                incr points
                set nearest Inf
                foreach group $boxes {
                    lassign $group gx0 gy0 gx1 gy1
                    set distance [expr {max(0, $gx0 - $x, $x - $gx1) + max(0, $gy0 - $y, $y - $gy1)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        if {$nearest == 0} break
                    }
                }
                if {$nearest > $worst} {
                    set worst $nearest
                    set worst_at [list $x $y]
                }
            }
        }
    }
    if {$points == 0} {
        fail "no row lies in SPARE_AREAS"
    } elseif {$reach eq "" || $worst > $reach * $dbu} {
        fail [format "a point at %s um is %.1f um from the nearest spare group, over %s um" \
            [join [lmap value $worst_at {microns $value}] " "] [expr {$worst / $dbu}] $reach]
    }
    puts [format "spare reach: %d points of the rows, the furthest %.1f um from a group (at most %s um)" $points \
        [expr {$worst / $dbu}] $reach]

    # Spare flops within reach of the units named in SPARE_NEAR (prefix count), by the centre of their cells.
    foreach {prefix wanted} [setting SPARE_NEAR] {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {[string match "$prefix*" [$inst getName]]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            fail "no cell of $prefix to measure spare flops against"
            continue
        }
        set cx [expr {$sum_x / $count}]
        set cy [expr {$sum_y / $count}]
        set near 0
        foreach inst [$block getInsts] {
            if {![string match "SPARE_G*_DFF_*" [$inst getName]]} continue
            set box [$inst getBBox]
            set distance [expr {max(0, [$box xMin] - $cx, $cx - [$box xMax]) + max(0, [$box yMin] - $cy, $cy - [$box yMax])}]
            if {$distance <= $reach * $dbu} {
                incr near
            }
        }
        puts [format "spare flops within %s um of the centre of %s (%s, %s): %d" $reach $prefix [microns $cx] \
            [microns $cy] $near]
        if {$near < $wanted} {
            fail "only $near spare flops within $reach um of $prefix, not $wanted"
        }
    }
}

# REVISION
# At the top, each bit of the revision comes from a high and a low tie cell abutted in one row and fixed, with the
# bit's net on one of them and the other's output open.
if {$level eq "tr_top"} {
    set revision 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set pair {}
        foreach side {high low} {
            set inst [$block findInst "u_ahb.u_slave.u_revision.g_bit\\\[$bit\\\].u_$side"]
            if {$inst eq "NULL"} {
                fail "revision bit $bit has no $side tie cell"
                continue
            }
            lappend pair $inst
        }
        if {[llength $pair] != 2} continue
        lassign $pair high low
        if {[$high getPlacementStatus] ni {FIRM LOCKED} || [$low getPlacementStatus] ni {FIRM LOCKED}} {
            fail "revision bit $bit: tie cells not fixed"
        }
        set hbox [$high getBBox]
        set lbox [$low getBBox]
        if {[$hbox yMin] != [$lbox yMin] || ([$hbox xMax] != [$lbox xMin] && [$lbox xMax] != [$hbox xMin])} {
            fail "revision bit $bit: tie cells not side by side"
        }
        set used {}
        foreach inst $pair {
            set net [[lindex [lmap iterm [$inst getITerms] {
                expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}] 0] getNet]
            lappend used [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
        }
        if {$used eq {1 0}} {
            set revision [expr {$revision | (1 << $bit)}]
        } elseif {$used ne {0 1}} {
            fail "revision bit $bit: the high tie drives [lindex $used 0] and the low [lindex $used 1] loads, not one"
        }
    }
    puts [format "revision: 0x%02X" $revision]
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
