foreach name {LIBS GRT_ODB ROUTED_SPEF SDC LAYER_PARASITICS_FILE OUT_DIR} {
    if {![info exists ::env($name)]} {
        error "grt correlation: $name is not set"
    }
}
foreach file [concat $::env(LIBS) $::env(GRT_ODB) $::env(ROUTED_SPEF) $::env(SDC) $::env(LAYER_PARASITICS_FILE)] {
    if {![file exists $file]} {
        error "grt correlation: $file is missing"
    }
}
file mkdir $::env(OUT_DIR)

# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(GRT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ESTIMATED LENGTH BY LAYER
# With one layer at 1 fF/um and all others at zero, the global route estimate gives each net its estimated
# length on that layer as its capacitance. The estimate runs its wires from the pins, so these lengths differ
# from the guides'.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[ord::get_db_block] getMaxRoutingLayer]} {
        lappend layers [$layer getName]
    }
}
foreach layer $layers {
    foreach other $layers {
        set_layer_rc -layer $other -resistance 0 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/length_$layer.spef
}

# LAYER VALUES
source $::env(LAYER_PARASITICS_FILE)
report_layer_rc > $::env(OUT_DIR)/layer_rc.txt
set file [open $::env(OUT_DIR)/inputs.txt w]
puts $file "parasitics [file normalize $::env(LAYER_PARASITICS_FILE)]"
puts $file "routed [file normalize $::env(ROUTED_SPEF)]"
puts $file "global_routes [file normalize $::env(GRT_ODB)]"
close $file

# GLOBAL ROUTES BY LAYER
# A guide is one gcell wide and its route runs between the centers of its end gcells, so a guide adds its
# length less its width. The guides of vias and pins are a single gcell and add nothing.
set file [open $::env(OUT_DIR)/guides.txt w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    set rule [$net getNonDefaultRule]
    puts $file [join [list [$net getName] [$net getSigType] [expr {$rule eq "NULL" ? "-" : [$rule getName]}] \
        {*}$lengths] "\t"]
}
close $file

# LANE INPUTS
set lane_inputs {}
foreach pin [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} {
        lappend lane_inputs $pin
    }
}
if {![llength $lane_inputs]} {
    error "grt correlation: no lane input pins found"
}

# HOLD
# Under each set of parasitics, every endpoint gets its worst hold slack and every lane input its worst hold
# path in full. The samples are the worst path into each port of the lanes under the global route estimate,
# timed again under the others through the same register. SAMPLES names the samples of an earlier run, so
# that a run with other layer values times the same paths.
proc report_holds {parasitics} {
    set file [open $::env(OUT_DIR)/endpoints_$parasitics.txt w]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
        puts $file "[get_full_name [$path endpoint]] [get_full_name [$path startpoint]] [$path slack]"
    }
    close $file
    report_checks -path_delay min -to $::lane_inputs -group_path_count 100000 -endpoint_path_count 1 \
        -format json > $::env(OUT_DIR)/hold_$parasitics.json
    set file $::env(OUT_DIR)/samples_$parasitics.json
    file delete $file
    foreach {start end} $::samples {
        report_checks -path_delay min -through $start -to $end -format json >> $file
    }
}

estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/global_route.spef
set samples {}
if {[info exists ::env(SAMPLES)]} {
    set file [open $::env(SAMPLES)]
    set samples [string trim [read $file]]
    close $file
} else {
    set ports [dict create]
    foreach pin $lane_inputs {
        dict lappend ports [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}] $pin
    }
    foreach port [lsort [dict keys $ports]] {
        set path [lindex [find_timing_paths -path_delay min -to [dict get $ports $port] -sort_by_slack] 0]
        if {$path ne "" && ![$path is_unconstrained]} {
            lappend samples [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
        }
    }
}
set file [open $::env(OUT_DIR)/samples.txt w]
puts $file $samples
close $file
report_holds global_route

estimate_parasitics -placement
report_holds placement

read_spef $::env(ROUTED_SPEF)
report_holds routed
