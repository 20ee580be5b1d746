# REPAIR SCENES
# Repair sees each mode at each corner as a scene of its own, as sign-off judges them, and the port delays of
# each count from the register that sign-off takes at that corner. The stage's own corners keep a mode
# without constraints.
source [file join [file dirname [info script]] scene_reference.tcl]
if {![info exists ::repair_scenes]} {
    set ::repair_scenes {}
}
# Read again, the constraints of each scene take the register that the clocks as they now stand give.
set ::clock_tree_built 1
set_mode corners
foreach corner {fast slow} libs [list $::env(FAST_LIB_FILES) $::env(SLOW_LIB_FILES)] {
    foreach mode {func shift} sdc [list $::env(SDC_SOURCE) $::env(SHIFT_SDC)] {
        set_mode ${mode}_$corner
        if {"${mode}_$corner" ni $::repair_scenes} {
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs
            lappend ::repair_scenes ${mode}_$corner
        }
        scene_read_constraints ${mode}_$corner $sdc
    }
}

# The stage writes the constraints of the mode of commands at its end.
set_mode func_slow
