# LANE PINS
# Every port sits on the north edge, west to east in the order of the lane port table, bus bits ascending.
set port_order {
    smp_in_data smp_in_valid bin_data bin_valid ctx_data ctx_valid ctx_index burst_start burst_end
    div_start rst_n clk_smp scan_mode scan_en scan_in scan_out state_data state_valid div_phase status
    smp_out_valid smp_out_data
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set ports {}
foreach base $port_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list 0 $name]
        } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 901 "Lane port $base is missing from the netlist."
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ports [lindex $bit 1]
    }
}
if {[llength $ports] != [llength [$block getBTerms]]} {
    utl::error FLW 902 "The pin order names [llength $ports] ports, the netlist has [llength [$block getBTerms]]."
}

# Pins take every third M5 track. Where the edge is too short, they alternate between M5 and M3 at half that
# pitch, so that each layer keeps three of its own tracks between neighbours.
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set pin_pitch 0.144
set needed [expr {([llength $ports] - 1) * $pin_pitch}]
set usable [expr {([$die dx] / double($dbu)) - 2 * $pin_pitch}]
if {$needed <= $usable} {
    set layers {M5}
} else {
    set layers {M5 M3}
    set pin_pitch [expr {$pin_pitch / 2}]
    set needed [expr {([llength $ports] - 1) * $pin_pitch}]
}
set west [expr {([$die xMin] / double($dbu)) + (([$die dx] / double($dbu)) - $needed) / 2}]

set index 0
foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count step
    set track [expr {round((($west + $index * $pin_pitch) * $dbu - $origin) / double($step))}]
    set x [expr {$origin + $step * min($count - 1, max(0, $track))}]
    place_pin -pin_name $port -layer $layer -location [list [expr {$x / double($dbu)}] $top] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
}
utl::info FLW 903 "Placed [llength $ports] lane pins on [join $layers { and }] along the north edge."
