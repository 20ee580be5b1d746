foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set failures 0
proc figure {name value limit} {
    puts [format "FIGURE %s %.1f" $name $value]
    if {$limit ne "" && $value > $limit} {
        puts [format "FAIL %s is %.1f, over %s" $name $value $limit]
        incr ::failures
    }
}

# LANE REGISTERS
# A lane's registers lie behind its clock pin by the latency that its slow view gives for the pin's slew.
proc lane_insertion {slew} {
    set file [open $::env(LANE_LIB)]
    set text [read $file]
    close $file
    set start [string first {pin("clk_smp")} $text]
    regexp -start $start {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text \
        -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template] $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews $i-1]
    set v0 [lindex $values $i-1]
    expr {$v0 + ([lindex $values $i] - $v0) * ($slew - $s0) / ([lindex $slews $i] - $s0)}
}
set lane_pins {}
set lane_registers {}
foreach pin [get_pins u_lane*/clk_smp] {
    set arrival [get_property $pin arrival_max_rise]
    lappend lane_pins $arrival
    lappend lane_registers [expr {$arrival + [lane_insertion [get_property $pin slew_max_rise]]}]
}
set lane_pins [lsort -real $lane_pins]
set lane_registers [lsort -real $lane_registers]
puts [format "lane clock pins %.1f to %.1f ps, lane registers %.1f to %.1f ps" [lindex $lane_pins 0] \
    [lindex $lane_pins end] [lindex $lane_registers 0] [lindex $lane_registers end]]
figure lane_pin_latency_ps [lindex $lane_pins end] ""
figure lane_register_latency_ps [lindex $lane_registers end] $::env(SMP_INSERTION_PS)

# The divided clocks start at the lane's clk_smp entry, so their registers lie behind the lane's clock pin by
# the insertion that the lane's own report measured on its routed layout.
set file [open $::env(LANE_CLOCK_REPORT)]
set lane_report [read $file]
close $file
proc lane_figure {name} {
    if {![regexp "FIGURE $name (\\S+)" $::lane_report -> value]} {
        puts "FAIL: no $name in $::env(LANE_CLOCK_REPORT)"
        exit 1
    }
    return $value
}
set divided {}
foreach clock {clk_det clk_loop} {
    lappend divided [lane_figure ${clock}_insertion_ps]
}
figure divided_register_latency_ps [expr {[lindex $lane_pins end] + [tcl::mathfunc::max {*}$divided]}] \
    $::env(DIVIDED_INSERTION_PS)

# TOP REGISTERS
# Each register is taken by the clock at its pin. The divider flops stand at the root, ahead of the trees, and
# SRAMs are no registers here.
set dividers {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        set select [get_property [get_property $clock sources] instance]
        foreach pin [get_fanin -to [get_pins -of_objects $select -filter "direction == input"] -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                lappend dividers [get_full_name $pin]
            }
        }
    }
}
set latency {}
foreach clock {clk_smp clk_det hclk} {
    set values {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
        set name [get_full_name $pin]
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$name in $dividers || [get_name [get_property $pin clocks]] ne $clock || [[$inst getMaster] isBlock]
                || [string match "SPARE_*" $name]} {
            continue
        }
        lappend values [get_property $pin arrival_max_rise]
    }
    set values [lsort -real $values]
    dict set latency $clock $values
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %5d registers, %.1f to %.1f ps, mean %.1f ps" $clock [llength $values] [lindex $values 0] \
        [lindex $values end] $mean]
    figure ${clock}_top_skew_ps [expr {[lindex $values end] - [lindex $values 0]}] $::env(DOMAIN_SKEW_PS)
}

# ACROSS THE HIERARCHY
# Each domain's top registers with the eight lanes' registers of the same domain. A lane's divided-clock
# registers span its own earliest to latest leaf behind its clock pin. clk_loop has no register at the top.
dict set lane_domain clk_smp $lane_registers
foreach clock {clk_det clk_loop} {
    set earliest [lane_figure ${clock}_min_insertion_ps]
    set latest [lane_figure ${clock}_insertion_ps]
    set values {}
    foreach arrival $lane_pins {
        lappend values [expr {$arrival + $earliest}] [expr {$arrival + $latest}]
    }
    dict set lane_domain $clock $values
}
dict set latency clk_loop {}
foreach clock {clk_smp clk_det clk_loop} {
    set all [lsort -real [concat [dict get $latency $clock] [dict get $lane_domain $clock]]]
    figure ${clock}_hierarchy_skew_ps [expr {[lindex $all end] - [lindex $all 0]}] $::env(DOMAIN_SKEW_PS)
}
set top [dict get $latency clk_smp]
figure top_lead_ps [expr {[tcl::mathop::+ {*}$lane_registers] / [llength $lane_registers] \
    - [tcl::mathop::+ {*}$top] / [llength $top]}] ""

# THRESHOLDS
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr cells
        if {$flavor eq "SL"} {
            incr slvt
        }
    }
}
figure slvt_share_pct [expr {100.0 * $slvt / $cells}] $::env(SLVT_MAX_PCT)

# CHANNELS
# The gaps between neighbouring lanes along the row, from the placed instances of the routed top.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tr_lane"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box xMax]]
    }
}
if {[llength $boxes] != 8} {
    puts "FAIL: found [llength $boxes] lanes, expected 8"
    exit 1
}
set boxes [lsort -integer -index 0 $boxes]
set widest 0
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set widest [expr {max($widest, ([lindex $right 0] - [lindex $left 1]) / double($dbu))}]
}
figure lane_channel_um $widest $::env(CHANNEL_MAX_UM)

if {$failures} {
    puts "CLOCK REPORT FAIL: $failures figures miss their limits"
    exit 1
}
puts "CLOCK REPORT PASS"
