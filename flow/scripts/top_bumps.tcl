# BUMPS
# Supplies enter at 16 um bumps, each rail's 50 um apart, VDD and VSS columns alternating. The M9 straps under each
# bump become pins of its net, and their centres are written out as the feed points that sign-off takes.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set pad [expr {8 * $dbu}]
set points {}

# The bin SRAMs draw the densest current of the die. On the 770 um die a VSS column of bumps fell over them,
# 23 um from either VDD column, and the drop at u_bin_ram5 came to 2.08% against the top's 2.0%. The columns are
# therefore set so that one VDD column runs over the middle of the bin SRAMs.
source $::env(TOP_SCRIPTS)/top_bins.tcl
set centre [top_bin_centre $block]
set vdd_first [expr {fmod($centre, 50.0)}]
if {$vdd_first < 16.0} {
    set vdd_first [expr {$vdd_first + 50.0}]
}
set vss_first [expr {$vdd_first > 41.0 ? $vdd_first - 25.0 : $vdd_first + 25.0}]
puts [format "Bumps: bin SRAMs centred at x = %.3f um, VDD columns from %.3f um, VSS from %.3f um" $centre \
    $vdd_first $vss_first]
foreach net_name {VDD VSS} first [list $vdd_first $vss_first] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m9} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    for {set x [expr {$first * $dbu}]} {$x < [$die xMax] - $pad} {set x [expr {$x + 50 * $dbu}]} {
        for {set y [expr {25.0 * $dbu}]} {$y < [$die yMax] - $pad} {set y [expr {$y + 50 * $dbu}]} {
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2}]
                if {abs($centre - $x) > $pad || $y - $pad < $y0 || $y + $pad > $y1} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m9 $x0 [expr {int($y - $pad)}] $x1 [expr {int($y + $pad)}]
                $pin setPlacementStatus FIRM
                set column [expr {$centre / double($dbu)}]
                set row [expr {$y / double($dbu)}]
                lappend points [list $net_name [lmap offset {-6 0 6} {
                    format {["M9", %.3f, %.3f]} $column [expr {$row + $offset}]
                }]]
            }
        }
    }
}
set file [open $::env(REPORTS_DIR)/bumps.toml w]
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    foreach point [lsearch -all -inline -exact -index 0 $points $net_name] {
        puts $file "    [join [lindex $point 1] {, }],"
    }
    puts $file "\]"
}
close $file
puts "Bumps: [llength $points] strap segments under bumps written to $::env(REPORTS_DIR)/bumps.toml"

# SUPPLY CHECK
source $::env(TOP_SCRIPTS)/check_supplies.tcl
