# REPAIR AFTER THE TREE
# Port delays count from the mean arrival at the registers, which exists only once the tree is built, so the
# constraints are read again before timing repair, on every scene.
source [file join [file dirname [info script]] repair_scenes.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_buffers.tcl]
repair_timing_helper -setup
# The input ports' buffers stay as they are: resized to hold buffers (98 of them to HB4xp67, 105 ps at SS), they
# took 33 ps of setup at the bins pins from the top's paths into the lane (trial of release 1.3).
with_hold_cells {
    repair_timing_helper -hold
} [input_port_buffers]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
