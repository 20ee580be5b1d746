foreach name {LEVEL CORNER LEFS LIBS NETLIST VIEW_LEF VIEW_LIB SPEF MODES SIGNOFF_REPORT TOLERANCE_PS REPORT} {
    if {![info exists ::env($name)]} {
        error "read-back: $name is not set"
    }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set sdcs [dict create {*}$::env(MODES)]
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(NETLIST) $::env(VIEW_LEF) $::env(VIEW_LIB) $::env(SPEF) \
    [dict values $sdcs] $::env(SIGNOFF_REPORT)] {
    if {![file exists $file]} {
        error "read-back: $file is missing"
    }
}

set out [open $::env(REPORT) w]
set faults 0
proc fault {text} {
    global out faults
    puts $out "FAULT $text"
    incr faults
}

puts $out "READ-BACK $level $corner"
puts $out "netlist $::env(NETLIST)"
puts $out "parasitics $::env(SPEF)"

# SIGN-OFF FIGURES
set file [open $::env(SIGNOFF_REPORT)]
set signoff [read $file]
close $file
if {![regexp {"verdict":\s*"([A-Z]+)"} $signoff -> verdict]} {
    error "read-back: no verdict in $::env(SIGNOFF_REPORT)"
}
puts $out "sign-off $::env(SIGNOFF_REPORT), verdict $verdict"

# LINK
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_lef $::env(VIEW_LEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    error "read-back: $level did not link"
}
set cells 0
set unlinked {}
foreach inst [get_cells *] {
    incr cells
    if {[$inst liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $inst]
    }
}
puts $out "\nlink: $cells cells, [llength $unlinked] without a timing view"
foreach name [lrange $unlinked 0 9] {
    fault "no timing view for $name"
}

# Netlist ports by name, with their directions.
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}

# ABSTRACT
# Every port of the netlist must be a pin of the abstract, in the same direction, besides the supply pins.
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "read-back: $::env(VIEW_LEF) has no macro $level"
}
set supplies {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "$name [string tolower [$mterm getSigType]] [llength [$mterm getMPins]] shapes"
        continue
    }
    incr signal_pins
    if {![dict exists $ports $name]} {
        fault "abstract pin $name is no port of the netlist"
    } elseif {[dict get $ports $name] ne [string tolower [$mterm getIoType]]} {
        fault "abstract pin $name is [string tolower [$mterm getIoType]], the port [dict get $ports $name]"
    }
}
foreach name [dict keys $ports] {
    if {[$master findMTerm $name] eq "NULL"} {
        fault "port $name has no pin in the abstract"
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts $out "abstract: [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um,\
    $signal_pins signal pins for [dict size $ports] ports"
puts $out "  supply pins: [join $supplies {, }]"
puts $out "  obstructions on [join $obstruction_layers { }]"
if {[llength $supplies] < 2} {
    fault "the abstract has [llength $supplies] supply pins"
}
if {![llength $obstruction_layers]} {
    fault "the abstract has no obstruction"
}

# TIMING VIEW
# The view's pins against the ports, and which of them carry a check or an arc.
read_liberty $::env(VIEW_LIB)
set view [get_lib_cells -quiet ${level}_$corner/$level]
if {![llength $view]} {
    error "read-back: $::env(VIEW_LIB) has no cell ${level}_$corner/$level"
}
set checked {}
set launched {}
set passed {}
foreach arcs [$view timing_arc_sets] {
    set role [$arcs role]
    if {$role in {setup hold recovery removal}} {
        dict set checked [get_name [$arcs to]] 1
    } elseif {$role eq "Reg Clk to Q"} {
        dict set launched [get_name [$arcs to]] 1
    } elseif {$role eq "combinational"} {
        dict set passed [get_name [$arcs to]] 1
    }
}
set view_pins 0
set clock_pins {}
set bare {}
foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    set name [get_name $pin]
    if {[get_property $pin is_register_clock]} {
        lappend clock_pins $name
    }
    if {[$pin has_members]} {
        continue
    }
    incr view_pins
    set direction [get_property $pin direction]
    if {![dict exists $ports $name]} {
        fault "timing view pin $name is no port of the netlist"
    } elseif {$direction ne [dict get $ports $name]} {
        fault "timing view pin $name is $direction, the port [dict get $ports $name]"
    }
    if {![dict exists $checked $name] && ![dict exists $launched $name] && ![dict exists $passed $name]
        && $name ni $clock_pins} {
        lappend bare $name
    }
}
if {$view_pins != [dict size $ports]} {
    fault "the timing view has $view_pins pins for [dict size $ports] ports"
}
puts $out "timing view: [get_name $view] in $::env(VIEW_LIB), $view_pins pins"
puts $out "  clock pins: [join $clock_pins { }]"
puts $out "  [dict size $checked] inputs with a check, [dict size $launched] outputs launched by a clock,\
    [dict size $passed] outputs with a path through"
puts $out "  [llength $bare] pins with no arc: [join [lrange $bare 0 24] { }][expr {[llength $bare] > 25 ? { ...} : {}}]"

# TIMING BY MODE
# Each mode links afresh, so that no constraint of the other remains.
puts $out "\n[format {%-6s %-5s %10s %10s %10s} mode check read-back sign-off difference] (ps)"
dict for {mode sdc} $sdcs {
    link_design $level
    read_spef $::env(SPEF)

    # Port budgets count from the mean arrival of the built tree.
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fault "$mode: $sdc does not read: $message"
        continue
    }
    set_propagated_clock [all_clocks]

    # Drivers of nets without a load have no parasitics, so only loaded nets count.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
        fault "$mode: no count in the parasitic annotation report"
        set drivers -
    }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            fault "$mode: unannotated driver $name is on no net"
        } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend unannotated $name
        }
    }
    puts $out [format "%-6s parasitics: %s drivers without them, %d of them on nets with loads" $mode $drivers \
        [llength $unannotated]]
    foreach name [lrange $unannotated 0 9] {
        fault "$mode: the net of $name has loads and no parasitics"
    }

    foreach {check side} {setup max hold min} {
        set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
        set key ${check}_slack_${mode}_${corner}_ns
        if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $signoff -> figure]} {
            fault "$key is not in $::env(SIGNOFF_REPORT)"
            continue
        }
        set figure [expr {$figure * 1000.0}]
        set difference [expr {$slack - $figure}]
        puts $out [format "%-6s %-5s %10.1f %10.1f %+10.1f" $mode $check $slack $figure $difference]
        if {abs($difference) > $::env(TOLERANCE_PS)} {
            fault "$corner $mode $check slack differs from sign-off by [format %+.1f $difference] ps, more than\
                $::env(TOLERANCE_PS) ps"
        }
    }
}

if {$faults} {
    puts $out "\nREAD-BACK FAIL $level $corner: $faults faults"
} else {
    puts $out "\nREAD-BACK PASS $level $corner"
}
close $out
