# REPAIR SCENES AND MARGIN
# The margin is raised for this stage alone, so that the repair after the tree keeps the flow's margin of 0.
source [file join [file dirname [info script]] repair_scenes.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(LANE_ROUTE_SETUP_MARGIN)

# HOLD BUFFERS
# The stock repair at global route mends setup and hold in one call. It is split here, so that hold repair alone
# takes the kit's hold buffers, as after the tree.
source [file join [file dirname [info script]] hold_buffers.tcl]
if {[info procs stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper stock_repair_timing_helper
}
proc repair_timing_helper {args} {
    stock_repair_timing_helper -setup {*}$args
    with_hold_cells {
        stock_repair_timing_helper -hold {*}$args
    } [input_port_buffers]
}
