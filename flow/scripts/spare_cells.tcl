# SPARE CELLS
# Groups of spare cells are placed and fixed before the first global placement, so that every other cell is
# legalized around them. A group is two rows of abutted cells, its inputs on the group's TIELO and its outputs
# open. The flow finds them by their name prefix SPARE_, and dont_touch keeps repair, resizing and buffering off
# the logic and tie cells and their tie nets. Spare flops take the clock named for their group, so that they are
# clocked and balanced, and carry no dont_touch, since the tree builder must reconnect their clock pins.
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_core [$::spare_block getCoreArea]

set ::spare_masters {
    DFF   SDFHx2_ASAP7_75t_L
    NAND2 NAND2x2_ASAP7_75t_L
    NOR2  NOR2x2_ASAP7_75t_L
    INV   INVx4_ASAP7_75t_L
    BUF   BUFx4f_ASAP7_75t_L
    AOI21 AOI21x1_ASAP7_75t_L
    OAI21 OAI21x1_ASAP7_75t_L
    AOI22 AOI22x1_ASAP7_75t_L
    OAI22 OAI22x1_ASAP7_75t_L
    MUX2  AO22x2_ASAP7_75t_L
    XOR2  XOR2x2_ASAP7_75t_L
    XNOR2 XNOR2x2_ASAP7_75t_L
    TIELO TIELOx1_ASAP7_75t_L
    TIEHI TIEHIx1_ASAP7_75t_L
}
set ::spare_kinds [dict create grid $::env(SPARE_GROUP) flop $::env(SPARE_FLOP_GROUP)]

# FREE SPACE
# Free intervals of each row, in database units, with the tap cells, macros and hard blockages taken out.
set occupied {}
foreach inst [$::spare_block getInsts] {
    if {[$inst isPlaced]} {
        lappend occupied [$inst getBBox]
    }
}
foreach blockage [$::spare_block getBlockages] {
    if {![$blockage isSoft]} {
        lappend occupied [$blockage getBBox]
    }
}
set ::spare_rows {}
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach other $occupied {
        if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
        set cut {}
        foreach interval $intervals {
            lassign $interval x0 x1
            if {[$other xMax] <= $x0 || [$other xMin] >= $x1} {
                lappend cut $interval
                continue
            }
            if {[$other xMin] > $x0} {
                lappend cut [list $x0 [$other xMin]]
            }
            if {[$other xMax] < $x1} {
                lappend cut [list [$other xMax] $x1]
            }
        }
        set intervals $cut
    }
    dict lappend ::spare_rows [$box yMin] [list $row $intervals]
}
set ::spare_site [[[lindex [$::spare_block getRows] 0] getSite] getWidth]
set ::spare_row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]

proc spare_row_free {y} {
    set free {}
    if {[dict exists $::spare_rows $y]} {
        foreach entry [dict get $::spare_rows $y] {
            lappend free {*}[lindex $entry 1]
        }
    }
    return [lsort -integer -index 0 $free]
}

proc spare_intersect {a b} {
    set out {}
    set i 0
    set j 0
    while {$i < [llength $a] && $j < [llength $b]} {
        lassign [lindex $a $i] a0 a1
        lassign [lindex $b $j] b0 b1
        set x0 [expr {max($a0, $b0)}]
        set x1 [expr {min($a1, $b1)}]
        if {$x1 > $x0} {
            lappend out [list $x0 $x1]
        }
        if {$a1 < $b1} {
            incr i
        } else {
            incr j
        }
    }
    return $out
}

proc spare_take {y x0 x1} {
    set updated {}
    foreach entry [dict get $::spare_rows $y] {
        lassign $entry row intervals
        set cut {}
        foreach interval $intervals {
            lassign $interval a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend cut $interval
                continue
            }
            if {$x0 > $a} {
                lappend cut [list $a $x0]
            }
            if {$x1 < $b} {
                lappend cut [list $x1 $b]
            }
        }
        lappend updated [list $row $cut]
    }
    dict set ::spare_rows $y $updated
}

# The nearest spot to a target, in database units, for a pair of rows holding the given widths; the search runs
# over the rows in order of their distance from the target.
proc spare_spot {tx ty width} {
    set best {}
    set order {}
    foreach y [dict keys $::spare_rows] {
        lappend order [list [expr {abs($y + $::spare_row_height - $ty)}] $y]
    }
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry dy y
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set y2 [expr {$y + $::spare_row_height}]
        if {![dict exists $::spare_rows $y2]} continue
        foreach interval [spare_intersect [spare_row_free $y] [spare_row_free $y2]] {
            lassign $interval x0 x1
            if {$x1 - $x0 < $width} continue
            set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
            set origin [$::spare_core xMin]
            set x [expr {$origin + (($x - $origin + $::spare_site - 1) / $::spare_site) * $::spare_site}]
            if {$x + $width > $x1} continue
            set distance [expr {$dy + abs($x + $width / 2 - $tx)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

# GROUPS
proc spare_group {index kind tx ty {clock NULL}} {
    set name [format "SPARE_G%02d" $index]

    # Cells in order, largest first, split over two rows of nearly equal width.
    set cells {}
    foreach item [dict get $::spare_kinds $kind] {
        lassign [split $item :] function count
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list ${name}_${function}_$n [dict get $::spare_masters $function]]
        }
    }
    lappend cells [list ${name}_TIELO [dict get $::spare_masters TIELO]] \
        [list ${name}_TIEHI [dict get $::spare_masters TIEHI]]
    set lines [list {} {}]
    set widths {0 0}
    foreach cell [lsort -decreasing -command spare_by_width $cells] {
        set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset lines $line [concat [lindex $lines $line] [list $cell]]
        lset widths $line [expr {[lindex $widths $line] + [[$::spare_db findMaster [lindex $cell 1]] getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$widths]
    set spot [spare_spot $tx $ty $width]
    if {$spot eq ""} {
        utl::error FLW 960 "No room for spare group $name near ([expr {$tx / 1000.0}], [expr {$ty / 1000.0}])."
    }
    lassign $spot distance x y

    set tie [odb::dbNet_create $::spare_block ${name}_TIE0]
    foreach line $lines line_y [list $y [expr {$y + $::spare_row_height}]] {
        set row [lindex [lindex [dict get $::spare_rows $line_y] 0] 0]
        set cx $x
        foreach cell $line {
            lassign $cell inst_name master_name
            set master [$::spare_db findMaster $master_name]
            set inst [odb::dbInst_create $::spare_block $master $inst_name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cx $line_y
            $inst setPlacementStatus FIRM
            set flop [expr {$master_name eq [dict get $::spare_masters DFF]}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$flop && [$mterm getName] eq "CLK"} {
                    $iterm connect $clock
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie
                } elseif {$master_name eq [dict get $::spare_masters TIELO]} {
                    $iterm connect $tie
                }
            }
            if {!$flop} {
                $inst setDoNotTouch 1
            }
            set cx [expr {$cx + [$master getWidth]}]
        }
        spare_take $line_y $x $cx
    }
    $tie setDoNotTouch 1
    return [list $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$width / 1000.0}]]
}

proc spare_by_width {a b} {
    return [expr {[[$::spare_db findMaster [lindex $a 1]] getWidth] - [[$::spare_db findMaster [lindex $b 1]] getWidth]}]
}

# A regular grid over each area of SPARE_AREAS (x0 y0 x1 y1 columns rows, in um), a group in each grid cell that
# holds rows, at the free spot nearest its centre. Extra groups then go beside the units where a fix is likeliest.
set index 0
set placed {}
foreach {ax0 ay0 ax1 ay1 columns grid_rows} $::env(SPARE_AREAS) {
    set cell_width [expr {($ax1 - $ax0) * $::spare_dbu / $columns}]
    set cell_height [expr {($ay1 - $ay0) * $::spare_dbu / $grid_rows}]
    for {set j 0} {$j < $grid_rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x0 [expr {$ax0 * $::spare_dbu + $i * $cell_width}]
            set y0 [expr {$ay0 * $::spare_dbu + $j * $cell_height}]
            set tx [expr {round($x0 + $cell_width / 2)}]
            set ty [expr {round($y0 + $cell_height / 2)}]

            # Grid cells without a row, such as those over a macro, get no group.
            set has_rows 0
            dict for {y entries} $::spare_rows {
                if {$y < $y0 || $y + $::spare_row_height > $y0 + $cell_height} continue
                foreach interval [spare_row_free $y] {
                    if {[lindex $interval 1] > $x0 && [lindex $interval 0] < $x0 + $cell_width} {
                        set has_rows 1
                        break
                    }
                }
                if {$has_rows} break
            }
            if {!$has_rows} continue
            lappend placed [spare_group $index grid $tx $ty]
            incr index
        }
    }
}

# A clock is a port or the output pin of a cell, given as instance/pin.
foreach {x y kind clock} $::env(SPARE_EXTRA) {
    if {[string first / $clock] > 0} {
        set pin [split $clock /]
        set net [[[$::spare_block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getNet]
    } else {
        set net [[$::spare_block findBTerm $clock] getNet]
    }
    lappend placed [spare_group $index $kind [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}] $net]
    incr index
}
# REVISION TIES
# The revision's tie cells stand in pairs, high then low, abutted four pairs a row in two rows at the spot given,
# so that a metal change alone moves a bit from one cell of its pair to the other.
if {[info exists ::env(REVISION_TIES)]} {
    lassign $::env(REVISION_TIES) prefix rx ry
    set lines [list {} {}]
    set width 0
    for {set bit 0} {$bit < 8} {incr bit} {
        foreach side {high low} {
            set inst [$::spare_block findInst "$prefix.g_bit\\\[$bit\\\].u_$side"]
            if {$inst eq "NULL"} {
                utl::error FLW 963 "No $side tie cell for revision bit $bit under $prefix."
            }
            lset lines [expr {$bit / 4}] [concat [lindex $lines [expr {$bit / 4}]] [list $inst]]
        }
    }
    foreach line $lines {
        set line_width 0
        foreach inst $line {
            incr line_width [[$inst getMaster] getWidth]
        }
        set width [expr {max($width, $line_width)}]
    }
    set spot [spare_spot [expr {round($rx * $::spare_dbu)}] [expr {round($ry * $::spare_dbu)}] $width]
    if {$spot eq ""} {
        utl::error FLW 964 "No room for the revision ties near ($rx, $ry)."
    }
    lassign $spot distance x y
    foreach line $lines line_y [list $y [expr {$y + $::spare_row_height}]] {
        set row [lindex [lindex [dict get $::spare_rows $line_y] 0] 0]
        set cx $x
        foreach inst $line {
            $inst setOrient [$row getOrient]
            $inst setLocation $cx $line_y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
            incr cx [[$inst getMaster] getWidth]
        }
        spare_take $line_y $x $cx
    }
    utl::info FLW 965 [format "Revision ties at (%.3f, %.3f)." [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

global_connect

set area 0
set count 0
foreach inst [$::spare_block getInsts] {
    if {[string match "SPARE_*" [$inst getName]]} {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        incr count
    }
}
utl::info FLW 961 [format "%d spare groups, %d cells, %.1f um2." [llength $placed] $count \
    [expr {$area / double($::spare_dbu * $::spare_dbu)}]]
foreach group $placed {
    lassign $group name x y width
    utl::info FLW 962 [format "%s at (%.3f, %.3f), %.3f um wide" $name $x $y $width]
}
