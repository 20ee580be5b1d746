set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# FIND MACROS
# Lanes and SRAMs are found by master and numbered by their instance names, whatever separator synthesis used.
set lanes {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "tr_lane" && [regexp {u_lane(\d)$} $name -> index]} {
        dict set lanes $index $inst
    } elseif {[regexp {u_(bin_ram|coef_ram|state_ram)(\d?)\W+u_macro$} $name -> kind index]} {
        dict set srams $kind$index $inst
    }
}
if {[dict size $lanes] != 8 || [dict size $srams] != 11} {
    error "found [dict size $lanes] lanes and [dict size $srams] SRAMs, expected 8 and 11"
}

# LANES
# Eight lanes at R0 along the south edge, west to east, on the grid that keeps their pins on the top's M5 tracks.
set grid 0.432
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel $::env(TOP_CHANNEL_WIDTH)
set pitch [expr {ceil(($lane_width + $channel) / $grid - 1e-6) * $grid}]
set first [expr {$core_x0 + ceil(($::env(TOP_COLUMN_WIDTH) + $channel) / $grid - 1e-6) * $grid}]
for {set k 0} {$k < 8} {incr k} {
    set x [expr {$first + $k * $pitch}]
    place_macro -macro_name [[dict get $lanes $k] getName] -location [list $x $core_y0] -orientation R0 -exact
}
puts [format "Lanes: %.3f x %.3f um, pitch %.3f um, channels %.3f um" $lane_width $lane_height $pitch \
    [expr {$pitch - $lane_width}]]

# LANE PIN BAND
# Registers and buffers drawn to the lanes' pins pile up in the first rows above the row of lanes, and global
# routing then overflows all along it. A soft blockage keeps the placer out of a band over the lanes, so that
# only repair puts cells there.
set row_top [expr {$core_y0 + $lane_height}]
set band [odb::dbBlockage_create $block [expr {round($first * $dbu)}] [expr {round($row_top * $dbu)}] \
    [expr {round(($first + 7 * $pitch + $lane_width) * $dbu)}] \
    [expr {round(($row_top + $::env(TOP_LANE_BAND)) * $dbu)}]]
$band setSoft

# CONTEXT SRAMS
# Both coefficient SRAMs stand against the core's north edge at the ends of the column, pins facing each other
# across the scheduler's channel. The state SRAM sits under coef_ram0 with its pins facing east like it. An SRAM's
# pins lie on M4 tracks when its origin is on the 0.048 um track grid, so every SRAM is put on that grid. Stacked
# SRAMs keep TOP_SRAM_GAP between them, because abutted their M4 edge shapes break the spacing rule.
set track 0.048
set coef0 [[dict get $srams coef_ram0] getMaster]
set coef_width [expr {[$coef0 getWidth] / double($dbu)}]
set coef_height [expr {[$coef0 getHeight] / double($dbu)}]
set state_height [expr {[[[dict get $srams state_ram] getMaster] getHeight] / double($dbu)}]
set coef_y [expr {floor(($core_y1 - $coef_height) / $track + 1e-6) * $track}]
place_macro -macro_name [[dict get $srams coef_ram0] getName] -location [list $core_x0 $coef_y] -orientation MY -exact
place_macro -macro_name [[dict get $srams coef_ram1] getName] \
    -location [list [expr {$core_x0 + $::env(TOP_COLUMN_WIDTH) - $coef_width}] $coef_y] -orientation R0 -exact
set state_y [expr {floor(($coef_y - $::env(TOP_SRAM_GAP) - $state_height) / $track + 1e-6) * $track}]
place_macro -macro_name [[dict get $srams state_ram] getName] -location [list $core_x0 $state_y] -orientation MY \
    -exact

# BIN SRAMS
# Two banks of four, stacked in columns about the die's centre line under the bins-in pins. Bank 0 faces east and
# bank 1 west, so all pins face the reorder logic between them.
set die [$block getDieArea]
set centre [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / $grid) * $grid}]
set bin_master [[dict get $srams bin_ram0] getMaster]
set bin_width [expr {[$bin_master getWidth] / double($dbu)}]
set bin_height [expr {[$bin_master getHeight] / double($dbu)}]
set gap $::env(TOP_BIN_CHANNEL_WIDTH)
set bin_pitch [expr {ceil(($bin_height + $::env(TOP_SRAM_GAP)) / $track - 1e-6) * $track}]
set strip_middle [expr {($core_y0 + $lane_height + $core_y1) / 2.0}]
set bin_y [expr {round(($strip_middle - 2 * $bin_pitch) / $track) * $track}]
for {set j 0} {$j < 4} {incr j} {
    set y [expr {$bin_y + $j * $bin_pitch}]
    place_macro -macro_name [[dict get $srams bin_ram$j] getName] \
        -location [list [expr {$centre - $gap / 2 - $bin_width}] $y] -orientation MY -exact
    place_macro -macro_name [[dict get $srams bin_ram[expr {$j + 4}]] getName] \
        -location [list [expr {$centre + $gap / 2}] $y] -orientation R0 -exact
}

# LOCK
foreach inst [concat [dict values $lanes] [dict values $srams]] {
    $inst setPlacementStatus FIRM
}
