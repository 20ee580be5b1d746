# QUERIES AND BOUNDS
# Every pattern of every query in the constraints must match an object. The file is read again in a separate
# interpreter, where queries go to this session and all other commands do nothing but set_max_delay, which
# notes the inputs that it bounds on all their paths.
set ::unmatched {}
set ::bounded_inputs {}
proc match_each {command args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {![llength $patterns]} {
        return [$command {*}$options]
    }
    set found {}
    foreach pattern $patterns {
        set objects [$command {*}$options $pattern]
        if {![llength $objects]} {
            lappend ::unmatched "$command $pattern"
        }
        lappend found {*}$objects
    }
    return $found
}
proc note_bound {args} {
    if {[lsearch -regexp $args {^-(to|through|rise_to|fall_to)$}] >= 0} {
        return
    }
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
        foreach object [lindex $args $from+1] {
            if {![catch {get_property $object direction} direction] && $direction eq "input"} {
                lappend ::bounded_inputs [get_full_name $object]
            }
        }
    }
}
set reader [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    interp alias $reader $command {} match_each $command
}
interp alias $reader set_max_delay {} note_bound
$reader eval {proc unknown args {return ""}}
$reader eval [list source $::env(SDC_SOURCE)]
interp delete $reader
if {[llength $::unmatched]} {
    utl::error FLW 942 "Constraints match nothing: [join $::unmatched {; }]."
}

# IDLE INPUTS
# An input that a set_max_delay bounds on all its paths needs no input delay. Neither does a clock input of
# another mode whose every path ends at a cell that case analysis shuts, as scan_clk at a clock mux.
proc idle_input {port} {
    set block [ord::get_db_block]
    foreach pin [get_fanout -from $port -trace_arcs enabled -endpoints_only] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
            return 0
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}
set exempt $::bounded_inputs
foreach port [all_inputs] {
    if {![get_property $port is_clock] && [idle_input $port]} {
        lappend exempt [get_full_name $port]
    }
}

# CONSTRAINT CHECKS
# Unconstrained endpoints, unclocked registers, loops and clocks without a master stop the flow. Each warning of
# check_setup is followed by the objects that it names, one to a line.
with_output_to_variable report {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
        -loops -generated_clocks
}
set gaps {}
set excused {}
set warning ""
set names {}
foreach line [concat [split $report \n] {{}}] {
    if {[regexp {^\s+(\S.*)$} $line -> name]} {
        lappend names [string trim $name]
        continue
    }
    if {$warning ne ""} {
        if {[string match "*missing set_input_delay*" $warning]} {
            lappend excused {*}[lmap name $names {if {$name ni $exempt} continue; set name}]
            set names [lmap name $names {if {$name in $exempt} continue; set name}]
        }
        if {[llength $names] || ![string match "*missing set_input_delay*" $warning]} {
            lappend gaps "$warning [join $names {, }]"
        }
    }
    set warning [string trim $line]
    set names {}
}
if {[llength $excused]} {
    utl::info FLW 945 "Inputs without a delay, bounded or idle: [join $excused {, }]."
}
if {[llength $gaps]} {
    puts [join $gaps \n]
    utl::error FLW 941 "The constraints leave gaps."
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        utl::error FLW 943 "Macro [$inst getName] is not fixed inside the die."
    }
}
utl::info FLW 944 "Constraints and macros checked."
