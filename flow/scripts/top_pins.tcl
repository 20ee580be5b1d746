set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# LANE PIN POSITIONS
# Each lane's sample words come straight down from the north edge. A top port goes at the x of the lane pin that
# carries its bit, so the bus order follows the lane's word layout, lane-major from west to east.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tr_lane" && [regexp {u_lane(\d)$} [$inst getName] -> index]} {
        dict set lanes $index $inst
    }
}
set words {}
dict for {k lane} $lanes {
    set origin [lindex [$lane getLocation] 0]
    foreach mterm [[$lane getMaster] getMTerms] {
        set name [$mterm getName]
        if {![regexp {^(smp_in_data|smp_out_data|smp_out_valid)(?:\[(\d+)\])?$} $name -> bus bit]} continue
        set box [$mterm getBBox]
        set x [expr {($origin + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
        if {$bus eq "smp_out_valid"} {
            dict set words "smp_out_valid\[$k\]" $x
        } else {
            dict set words "$bus\[[expr {128 * $k + $bit}]\]" $x
        }
    }
}
if {[dict size $words] != 2056} {
    error "found [dict size $words] lane word pins, expected 2056"
}
dict for {port x} $words {
    place_pin -pin_name $port -layer M5 -location [list $x $die_y1] -force_to_die_boundary
}

# MIDDLE OF THE NORTH EDGE
# Bins, the shared sample valid, the clocks and the core controls take the gap between sample words that lies
# nearest above the bin SRAMs, over the middle part of a lane, where no word comes down.
set middle [list smp_in_valid bin_in_valid]
for {set i 0} {$i < 88} {incr i} {
    lappend middle "bin_in_data\[$i\]"
}
lappend middle clk_smp scan_clk rst_n scan_mode scan_en
set spacing 0.192
set width [expr {([llength $middle] + 1) * $spacing}]
source $::env(TOP_SCRIPTS)/top_bins.tcl
set target [top_bin_centre $block]
set word_x [lsort -real [dict values $words]]
set best {}
foreach a [lrange $word_x 0 end-1] b [lrange $word_x 1 end] {
    set gap_centre [expr {($a + $b) / 2}]
    if {$b - $a > $width && ($best eq "" || abs($gap_centre - $target) < abs($best - $target))} {
        set best $gap_centre
    }
}
set x [expr {$best - ([llength $middle] - 1) * $spacing / 2}]
foreach port $middle {
    place_pin -pin_name $port -layer M5 -location [list $x $die_y1] -force_to_die_boundary
    set x [expr {$x + $spacing}]
}

# WEST EDGE
# Scan inputs, AHB-Lite and the burst map run from south to north below the context SRAMs, the burst map nearest
# the scheduler.
set west [list]
for {set i 0} {$i < 8} {incr i} {
    lappend west "scan_in\[$i\]"
}
lappend west hclk hresetn ahb_hsel ahb_hwrite ahb_hready
foreach {bus width} {ahb_htrans 2 ahb_hsize 3 ahb_hburst 3 ahb_hprot 4 ahb_haddr 32 ahb_hwdata 32 ahb_hrdata 32} {
    for {set i 0} {$i < $width} {incr i} {
        lappend west "$bus\[$i\]"
    }
}
lappend west ahb_hreadyout ahb_hresp
for {set i 0} {$i < 24} {incr i} {
    lappend west "bmap_data\[$i\]"
}
lappend west bmap_valid bmap_ready
set y [expr {$die_y0 + 10.0}]
foreach port $west {
    place_pin -pin_name $port -layer M4 -location [list $die_x0 $y] -force_to_die_boundary
    set y [expr {$y + $spacing}]
}

# EAST EDGE
# The chains leave through u_lane7, so their outputs sit on the east edge beside its north-east corner.
set lane_top [expr {[lindex [[dict get $lanes 7] getLocation] 1] / double($dbu) + \
    [[[dict get $lanes 7] getMaster] getHeight] / double($dbu)}]
set y [expr {$lane_top + 4.0}]
for {set i 0} {$i < 8} {incr i} {
    place_pin -pin_name "scan_out\[$i\]" -layer M4 -location [list $die_x1 $y] -force_to_die_boundary
    set y [expr {$y + $spacing}]
}
