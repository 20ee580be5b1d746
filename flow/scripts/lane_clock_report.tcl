foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set failures 0
proc figure {name value unit limit} {
    puts [format "FIGURE %s %.1f" $name $value]
    if {$limit ne "" && $value > $limit} {
        puts [format "FAIL %s is %.1f %s, over %s" $name $value $unit $limit]
        incr ::failures
    }
}

# LEAF LATENCY
# Latency is the late arrival of the rising edge at each register's clock pin at the slow corner, derates
# included. The divider flops stand at the clk_smp pin ahead of the tree, so they are no leaves of it.
set dividers {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        set mux [get_property [get_property $clock sources] instance]
        foreach pin [get_fanin -to [get_pins -of_objects $mux -filter "direction == input"] -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                lappend dividers [get_full_name $pin]
            }
        }
    }
}
puts "Divider flops at the root: [join [lsort -unique $dividers] {, }]"

# all_registers -clock also gives the registers of the clocks generated from the one named, so each register
# is taken by the clock at its pin. Spare flops are left out.
set clocks {clk_smp clk_det clk_loop}
set latency [dict create]
set domain [dict create]
foreach clock $clocks {
    set values {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
        set name [get_full_name $pin]
        if {$name ni $dividers && [get_name [get_property $pin clocks]] eq $clock && ![string match "SPARE_*" $name]} {
            set arrival [get_property $pin arrival_max_rise]
            dict set latency $name $arrival
            dict set domain $name $clock
            lappend values $arrival
        }
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %5d registers, latency %.1f to %.1f ps, mean %.1f ps" $clock [llength $values] \
        [lindex $values 0] [lindex $values end] $mean]
    dict set means $clock $mean
    set insertion_limit [expr {$clock eq "clk_smp" ? $::env(SMP_INSERTION_PS) : $::env(DIVIDED_INSERTION_PS)}]
    figure ${clock}_insertion_ps [lindex $values end] ps $insertion_limit
    figure ${clock}_min_insertion_ps [lindex $values 0] ps ""
    figure ${clock}_skew_ps [expr {[lindex $values end] - [lindex $values 0]}] ps $::env(DOMAIN_SKEW_PS)
}

# SKEW ACROSS THE DIVIDERS
# Every pair of registers joined by a path, one on clk_smp and one on a divided clock, in either direction.
set worst 0.0
set worst_pair {}
set pairs 0
foreach name [dict keys $latency] {
    if {[dict get $domain $name] eq "clk_smp"} {
        continue
    }
    set cell [get_property [get_pins $name] instance]
    set ends [get_pins -of_objects $cell -filter "direction == input"]
    set starts [get_fanin -to $ends -startpoints_only]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set reached [get_fanout -from $outputs -endpoints_only]
    foreach pin $reached {
        set other [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"]
        if {[llength $other]} {
            lappend starts {*}$other
        }
    }
    foreach pin $starts {
        set other [get_full_name $pin]
        if {[dict exists $domain $other] && [dict get $domain $other] eq "clk_smp"} {
            incr pairs
            set skew [expr {abs([dict get $latency $other] - [dict get $latency $name])}]
            if {$skew > $worst} {
                set worst $skew
                set worst_pair [list $other $name]
            }
        }
    }
}
puts "$pairs register pairs cross between clk_smp and a divided clock, worst [join $worst_pair { and }]"
figure divided_skew_ps $worst ps $::env(DIVIDED_SKEW_PS)

# PORT REGISTERS
# Port budgets count from the mean arrival at the registers that the ports meet, which must stay within a band
# of a share of their clock's period around that mean.
foreach clock $clocks {
    set values {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only]
        } else {
            set pins [get_fanin -to $port -startpoints_only]
        }
        foreach pin $pins {
            set clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"]
            if {[llength $clock_pin] == 1 && [dict exists $domain [get_full_name $clock_pin]]} {
                if {[dict get $domain [get_full_name $clock_pin]] eq $clock} {
                    lappend values [dict get $latency [get_full_name $clock_pin]]
                }
            }
        }
    }
    if {![llength $values]} {
        puts "NOTE no port meets a $clock register, so $clock has no port-register band"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread 0.0
    foreach value $values {
        set spread [expr {max($spread, abs($value - $mean))}]
    }
    set band [expr {[get_property [get_clocks $clock] period] * $::env(PORT_BAND_PCT) / 100.0}]
    figure ${clock}_port_register_spread_ps $spread ps $band
}

# AREA AND THRESHOLDS
# Cells are counted without fill, decap and taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
puts [format "%d cells, %.0f um2" $cells $area]
figure utilization_pct $utilization % $::env(UTILIZATION_MAX_PCT)
if {$utilization < $::env(UTILIZATION_MIN_PCT)} {
    puts [format "FAIL utilization_pct is %.1f %%, under %s" $utilization $::env(UTILIZATION_MIN_PCT)]
    incr failures
}
figure slvt_share_pct [expr {100.0 * $slvt / $cells}] % $::env(SLVT_MAX_PCT)

if {$failures} {
    puts "CLOCK REPORT FAIL: $failures figures miss their limits"
    exit 1
}
puts "CLOCK REPORT PASS"
