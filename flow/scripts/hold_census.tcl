# An old dump goes first, and the new one is written under a temporary name and renamed at the end, so that a
# session that stops early leaves no file that looks complete.
file delete -force $::env(OUT) $::env(OUT).part

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dump [open $::env(OUT).part w]
puts $dump [join [list database $::env(ODB) [$block getName] $dbu] \t]

# PORTS
set ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $dump [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
    incr ports
}

# CLOCK NETS
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $dump [join [list clock_net [$net getName]] \t]
        incr clock_nets
    }
}

# MASTERS
# A master without a cell in the Liberty files given is a macro or a physical cell.
set masters 0
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set flags {}
        if {[$master isBlock]} {
            lappend flags block
        }
        set cell [get_lib_cells -quiet */[$master getName]]
        if {[llength $cell] > 0} {
            set cell [lindex $cell 0]
            lappend flags liberty
            foreach property {is_buffer is_inverter is_sequential is_clock_gate} {
                if {[get_property $cell $property]} {
                    lappend flags [string range $property 3 end]
                }
            }
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts $dump [join [list master [$master getName] [$master getType] [format %.6f $area] \
            [expr {[llength $flags] ? [join $flags ,] : "-"}]] \t]
        incr masters
    }
}

# INSTANCES AND PINS
set instances 0
set pins 0
foreach inst [$block getInsts] {
    puts $dump [join [list instance [$inst getName] [[$inst getMaster] getName]] \t]
    incr instances
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $dump [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
        incr pins
    }
}

puts $dump [join [list end $ports $clock_nets $masters $instances $pins] \t]
close $dump
file rename -force $::env(OUT).part $::env(OUT)
puts [format "%s: %d ports, %d clock nets, %d masters, %d instances, %d signal pins" [file tail $::env(ODB)] $ports \
    $clock_nets $masters $instances $pins]
