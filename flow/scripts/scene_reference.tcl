# SCENE REFERENCE
# Port delays count from the register nearest the clock's mean arrival, chosen when the constraints are read.
# Sign-off chooses it with one scene loaded, so while a scene's constraints are read the choice looks at that
# scene alone, named by ::scene_reference. Over all the scenes that the clock already had, the slow scenes
# took a register between the corners (up to 10 ps off at SS), and with both corners in one mode the sample
# inputs' hold at FF read 21 ps worse than sign-off's. The constraints source the helper anew each time, so
# the choice is narrowed each time it has been read.
proc scene_reference_arrivals {command code result op} {
    if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::sinks] eq ""} {
        return
    }
    if {[info commands ::clock_arrival::all_scene_sinks] ne ""} {
        rename ::clock_arrival::all_scene_sinks {}
    }
    rename ::clock_arrival::sinks ::clock_arrival::all_scene_sinks
    proc ::clock_arrival::sinks {clock} {
        dict filter [::clock_arrival::all_scene_sinks $clock] key $::scene_reference
    }
}

# Reads a scene's constraints with the reference register of that scene alone, and makes its clocks propagated.
proc scene_read_constraints {scene sdc} {
    trace add execution source leave scene_reference_arrivals
    set_mode $scene
    set ::scene_reference $scene
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    trace remove execution source leave scene_reference_arrivals
}
