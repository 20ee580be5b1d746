# REPAIR SCENES AND MARGIN
# The margin is raised for this stage alone, so that the repair after the tree keeps the flow's margin of 0.
source [file join [file dirname [info script]] repair_scenes.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(LANE_ROUTE_SETUP_MARGIN)
