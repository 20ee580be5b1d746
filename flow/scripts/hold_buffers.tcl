# HOLD BUFFERS
# The don't-use list bars the kit's hold buffers with every weak cell. Hold repair alone takes the cells of
# TOP_HOLD_CELLS, for the commands given, and leaves them barred for every other step.
proc top_with_hold_cells {script} {
    set cells {}
    foreach name $::env(TOP_HOLD_CELLS) {
        lappend cells {*}[get_lib_cells */$name]
    }
    if {[llength $cells]} {
        unset_dont_use $cells
    }
    set status [catch {uplevel 1 $script} result options]
    if {[llength $cells]} {
        set_dont_use $cells
    }
    return -options $options $result
}
