# SHIFT CLOCK TAPS
# In shift a divided clock's select passes clk_smp. It takes it from the point of the clk_smp root chain that is
# as late as the divider's output at the select, so that the divided leaves keep their place in shift too.
proc connect_shift_tap {select_pin divided_pin chain default_net} {
    set target [get_property $divided_pin arrival_max_rise]
    set best $default_net
    set best_gap $target
    foreach output $chain {
        set gap [expr {abs([get_property [get_pins [[$output getInst] getName]/Y] arrival_max_rise] - $target)}]
        if {$gap < $best_gap} {
            set best [$output getNet]
            set best_gap $gap
        }
    }
    $select_pin connect $best
    utl::info FLW 953 "Clock select [[$select_pin getInst] getName] takes clk_smp in shift from net [$best getName]."
}
