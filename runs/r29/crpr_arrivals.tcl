source $::env(CRPR_DIR)/link_shift.tcl
set corner $::env(CORNER)

# WORST SHIFT SETUP PATH
if {[info exists ::env(ENDPOINT)]} {
    set end [lindex [find_timing_paths -path_delay max -to $::env(ENDPOINT) -group_path_count 1] 0]
} else {
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
}
if {$end eq ""} {
    error "crpr: no setup path found"
}
set endpoint [get_full_name [$end pin]]
report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4

# COMMON PIN
# Both pin lists run from the end back to the clock port, so the common pin is the last one that the reversed
# lists share.
set launch [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
set capture [lreverse [lmap pin [[$end target_clk_path] pins] {get_full_name $pin}]]
set common ""
foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin ne $capture_pin} {
        break
    }
    set common $launch_pin
}
if {$common eq ""} {
    error "crpr: the launch and capture clock paths of $endpoint share no pin"
}
set source [lindex $launch 0]

# ARRIVALS
# report_arrival gives early:late per clock edge and transition. Each edge is taken relative to its own arrival
# at the clock port, so that the fall does not carry the half period.
proc arrivals {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            dict set found rise [list $early $late]
        }
        if {[regexp {\(\S+ v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            dict set found fall [list $early $late]
        }
    }
    if {![dict exists $found rise] || ![dict exists $found fall]} {
        error "crpr: no rise and fall arrival at $pin in:\n$text"
    }
    return $found
}
set at_source [arrivals $source]
set at_common [arrivals $common]
puts "\nARRIVAL $common"
report_arrival -digits 4 $common

set spread {}
foreach edge {rise fall} {
    lassign [dict get $at_source $edge] edge_time
    lassign [dict get $at_common $edge] early late
    dict set relative $edge [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    dict set spread $edge [expr {$late - $early}]
}

# CREDIT
set credit [expr {[sta::PathEnd_crpr $end] * 1e12}]
set slack [expr {[$end slack] * 1e12}]
set sta_crpr_mode same_transition
set end_same [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
set credit_same [expr {[sta::PathEnd_crpr $end_same] * 1e12}]
set slack_same [expr {[$end_same slack] * 1e12}]
set sta_crpr_mode same_pin

puts "\nCRPR $corner"
puts [format "  endpoint %s, slack %.1f ps" $endpoint $slack]
puts "  common pin $common"
foreach edge {rise fall} {
    lassign [dict get $relative $edge] early late
    puts [format "  %-4s early %8.1f late %8.1f late-early %6.1f ps" $edge $early $late [dict get $spread $edge]]
}
puts [format "  credit %.1f ps, slack %.1f ps (mode same_pin)" $credit $slack]
puts [format "  credit %.1f ps, slack %.1f ps (mode same_transition)" $credit_same $slack_same]
lassign [dict get $relative rise] rise_early rise_late
lassign [dict get $relative fall] fall_early fall_late
puts [format "RESULT %s %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $corner $common $rise_early \
    $rise_late $fall_early $fall_late [dict get $spread rise] [dict get $spread fall] $credit $credit_same $slack \
    $slack_same]
