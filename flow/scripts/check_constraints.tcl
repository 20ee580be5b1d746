# CONSTRAINT CHECKS
# Unconstrained endpoints, unclocked registers, loops and clocks without a master stop the flow.
with_output_to_variable gaps {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
        -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
    puts $gaps
    utl::error FLW 941 "The constraints leave gaps."
}

# Every pattern of every query in the constraints must match an object. The file is read again in a separate
# interpreter, where queries go to this session and all other commands do nothing.
set ::unmatched {}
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
set reader [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    interp alias $reader $command {} match_each $command
}
$reader eval {proc unknown args {return ""}}
$reader eval [list source $::env(SDC_SOURCE)]
interp delete $reader
if {[llength $::unmatched]} {
    utl::error FLW 942 "Constraints match nothing: [join $::unmatched {; }]."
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
