# CLOCK ROOTS
# The divider flops take clk_smp straight from the lane pin, ahead of the clk_smp tree. The clk_smp tree is then
# delayed to its leaf latency, and each divided tree behind its clock mux to the mean of the clk_smp leaves, so
# that registers which exchange data across the dividers see the same edge. lane_dividers comes from the hook
# before the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_net [[$block findBTerm clk_smp] getNet]

# all_registers -clock also gives the registers of the clocks generated from the one named, so each register
# is taken by the clock at its pin.
proc mean_latency {clock skip} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        if {[get_full_name $pin] ni $skip && [get_name [get_property $pin clocks]] eq $clock} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Puts buffers between a tree's root net and its loads, one at a time, until the mean latency of the clock's
# registers comes within half a buffer of the target. Returns the output pins of the chain, first to last.
set ::root_step 15.0
proc delay_root {clock loads target skip location} {
    set chain {}
    set latency [mean_latency $clock $skip]
    while {$target - $latency > $::root_step / 2} {
        set buffer [insert_buffer -buffer_cell $::env(LANE_ROOT_DELAY_CELL) -load_pins $loads -location $location \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay]
        set_dont_touch $buffer
        lappend chain [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y]
        estimate_parasitics -placement
        set before $latency
        set latency [mean_latency $clock $skip]
        set ::root_step [expr {$latency - $before}]
    }
    utl::info FLW 951 [format "Clock %s: %d root buffers, mean leaf latency %.1f ps." $clock [llength $chain] \
        $latency]
    return $chain
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# DIVIDER TAPS
# One buffer at the pin clocks the divider flops, since sign-off wants a tree cell between a clock port and
# every register.
set dividers [lane_dividers]
set skip {}
foreach divider $dividers {
    lassign $divider clock mux flop divided_input
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $pin_net
    lappend skip [$flop getName]/CLK
}
lassign [[lindex $dividers 0 2] getLocation] x y
set tap [insert_buffer -buffer_cell $::env(LANE_ROOT_DELAY_CELL) -load_pins [get_pins $skip] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name divider_clock \
    -net_name divider_clock]
set_dont_touch $tap
estimate_parasitics -placement

# CLK_SMP ROOT
# The muxes' clk_smp inputs, which serve shift, are taken off the tree here and put back on the root below.
set mux_inputs {}
foreach divider $dividers {
    lassign $divider clock mux flop divided_input
    foreach iterm [$mux getITerms] {
        set pin [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal] && $iterm ne $divided_input && [llength [get_property $pin clocks]]} {
            $iterm disconnect
            lappend mux_inputs $iterm
        }
    }
}
set tree_loads [lsearch -all -inline -not -exact [input_pins $pin_net] [get_full_name $tap]/A]
set pin_box [[$block findBTerm clk_smp] getBBox]
set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 3.0}]]

# A divided tree that comes out later than the planned leaf latency sets the target for all.
set target $::env(LANE_LEAF_LATENCY)
foreach divider $dividers {
    set target [expr {max($target, [mean_latency [lindex $divider 0] {}])}]
}
set chain [delay_root clk_smp [get_pins $tree_loads] $target $skip $location]
set smp_latency [mean_latency clk_smp $skip]

# DIVIDED ROOTS
foreach divider $dividers {
    lassign $divider clock mux flop divided_input
    lassign [$mux getLocation] x y
    delay_root $clock [get_pins [input_pins [[$mux findITerm Y] getNet]]] $smp_latency {} \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SCAN CLOCK TAPS
source [file join [file dirname [info script]] shift_taps.tcl]
foreach iterm $mux_inputs {
    set mux [$iterm getInst]
    set divided_input [lindex $dividers [lsearch -exact -index 1 $dividers $mux] 3]
    connect_shift_tap $iterm [get_pins [$mux getName]/[[$divided_input getMTerm] getName]] $chain $pin_net
}
foreach divider $dividers {
    set_dont_touch [lmap inst [lrange $divider 1 2] {$inst getName}]
}
estimate_parasitics -placement

source [file join [file dirname [info script]] cts_repair.tcl]
