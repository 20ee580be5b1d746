# REPAIR SCENES
# Repair sees each mode at each corner as a scene of its own, as sign-off judges them. Port delays count from
# the register nearest the clock's mean arrival, chosen when the constraints are read and over the scenes that
# the clock already has. The fast scenes are read first, so that their hold, where the port paths need most
# repair, is judged from the register that sign-off takes. Read as one mode of both corners, the sample inputs'
# hold at FF came out 21 ps worse than sign-off's. The stage's own corners keep a mode without constraints.
set ::clock_tree_built 1
set_mode corners
foreach corner {fast slow} libs [list $::env(FAST_LIB_FILES) $::env(SLOW_LIB_FILES)] {
    foreach mode {func shift} sdc [list $::env(SDC_SOURCE) $::env(SHIFT_SDC)] {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
}

# The stage writes the constraints of the mode of commands at its end.
set_mode func_slow
