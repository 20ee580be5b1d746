lassign $argv lane_lef column_width channel_width strip_height edge

# LANE OUTLINE
set file [open $lane_lef]
set lef [read $file]
close $file
if {![regexp {MACRO\s+tr_lane\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> lane_width lane_height]} {
    error "no outline of tr_lane in $lane_lef"
}

# ROW OF LANES
# Lanes sit on a 0.432 um grid, the least multiple of the site width and the M5 pitch, so that every lane pin
# lies on a top M5 track.
set grid 0.432
set pitch [expr {ceil(($lane_width + $channel_width) / $grid - 1e-6) * $grid}]
set first [expr {ceil(($column_width + $channel_width) / $grid - 1e-6) * $grid}]

# CORE AND DIE
# The core ends at the east edge of u_lane7, and the strip is rounded up to whole rows.
set core_width [expr {$first + 7 * $pitch + $lane_width}]
set core_height [expr {ceil(($lane_height + $strip_height) / 0.27 - 1e-6) * 0.27}]
set die_width [expr {$core_width + 2 * $edge}]
set die_height [expr {$core_height + 2 * $edge}]
puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $die_width $die_height $edge $edge \
    [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
