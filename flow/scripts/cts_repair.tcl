# REPAIR AFTER THE TREE
# Port delays count from the mean arrival at the registers, which exists only once the tree is built, so the
# constraints are read again before timing repair, on every scene.
source [file join [file dirname [info script]] repair_scenes.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_buffers.tcl]
repair_timing_helper -setup
with_hold_cells {
    repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
