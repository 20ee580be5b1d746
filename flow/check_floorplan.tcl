read_db $::env(ODB)
set level $::env(LEVEL)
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
    if {![$master isBlock] && ![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "core %.2f x %.2f um, aspect %.2f, cells %.0f um2, utilization %.1f%%" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect $cell_area $utilization]
if {$level eq "tr_lane"} {
    if {$utilization < 50 || $utilization > 58} {
        fail [format "utilization %.1f%% is not within 4 points of 54%%" $utilization]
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
}

# MACROS AND KEEP-OUTS
# The platform's halo of 10 um holds unless the configuration gives another.
set halo [expr {round([lindex [setting MACRO_PLACE_HALO 10] 0] * $dbu)}]
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[string match "u_lane*" $name]} {
        lappend lanes [list $name [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
        if {$orient ne "R0"} {
            fail "lane $name is placed $orient, not R0"
        }
        continue
    } elseif {$orient ni {R0 MY}} {
        fail "SRAM $name is placed $orient, not upright"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [[$other getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set near [$other getBBox]
        if {[$near xMax] > [$box xMin] - $halo && [$near xMin] < [$box xMax] + $halo
                && [$near yMax] > [$box yMin] - $halo && [$near yMin] < [$box yMax] + $halo} {
            fail "[$other getName] lies within the keep-out of $name"
            break
        }
    }
}
if {[llength $lanes]} {
    set lanes [lsort -integer -index 1 $lanes]
    if {[lmap lane $lanes {lindex $lane 0}] ne [lmap k {0 1 2 3 4 5 6 7} {set k u_lane$k}]} {
        fail "the lanes are not u_lane0 to u_lane7 from west to east"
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
}

# SCAN CHAINS
# Each chain runs from scan_in[c] through scan inputs to scan_out[c]; buffers and inverters may stand between.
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

set chain_ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]
if {[llength $chain_ports] != 8} {
    fail "there are [llength $chain_ports] scan inputs, not 8"
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
for {set chain 0} {$chain < [llength $chain_ports]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set next ""
        foreach load [loads_through_buffers $net] {
            lassign $load kind term
            if {$kind eq "bterm"} {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    set next end
                }
            } elseif {[[$term getMTerm] getName] eq "SI"} {
                set next [$term getInst]
            }
        }
        if {$next eq "end" || $next eq ""} {
            break
        }
        set name [$next getName]
        if {[dict get $scan_flops $name]} {
            fail "scan flop $name is on two chains"
            break
        }
        dict set scan_flops $name 1
        incr length
        set last $name
        set net [[$next findITerm QN] getNet]
    }
    if {$next ne "end"} {
        fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    if {[string match "*stage1*" $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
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
puts "chains: [llength $lengths], lengths $lengths"

set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach load [loads_through_buffers $scan_enable] {
    lassign $load kind term
    if {$kind eq "iterm" && [[$term getMTerm] getName] eq "SE"} {
        incr enabled
    }
}
if {$enabled != [dict size $scan_flops]} {
    fail "scan_en reaches $enabled of [dict size $scan_flops] scan enables"
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
