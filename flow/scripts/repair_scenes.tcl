# REPAIR SCENES
# Repair sees each mode at each corner as a scene of its own, as sign-off judges them, so that hold mended in
# shift cannot break functional setup. The corners that the stage loaded stay the functional scenes. The shift
# scenes exist before their constraints are read, since the port delays count from the clock arrivals that
# they time. The functional mode is left the mode of commands, because the stage writes its constraints.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
