source $::env(CRPR_DIR)/link_shift.tcl
set endpoint scan_lockup1/D
set common clkbuf_2_0_0__08652_/Y

# DERATE SWEEP
# The shift constraints derate every cell and net by 0.95 and 1.05. Here both spreads are set alike, from none
# to four times that of the constraints, and the credit on the worst path is read beside the spread of the rise
# and the fall at the common pin.
puts "SWEEP early late rise_spread fall_spread credit (ps)"
foreach {early late} {1.00 1.00 0.95 1.05 0.90 1.10 0.80 1.20} {
    foreach {side factor} [list -early $early -late $late] {
        set_timing_derate $side -cell_delay $factor
        set_timing_derate $side -net_delay $factor
    }
    set end [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    with_output_to_variable text {report_arrival -digits 4 $common}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late]
        || ![regexp {v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> fall_early fall_late]} {
        error "crpr: no rise and fall arrival at $common in:\n$text"
    }
    puts [format "SWEEP %.2f %.2f %6.1f %6.1f %6.1f" $early $late [expr {$rise_late - $rise_early}] \
        [expr {$fall_late - $fall_early}] [expr {[sta::PathEnd_crpr $end] * 1e12}]]
}
