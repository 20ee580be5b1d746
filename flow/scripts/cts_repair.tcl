# REPAIR AFTER THE TREE
# Port delays count from the mean arrival at the registers, which exists only once the tree is built, so the
# constraints are read again before timing repair, on every scene.
source [file join [file dirname [info script]] repair_scenes.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
