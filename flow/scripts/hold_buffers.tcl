# HOLD BUFFERS
# The don't-use list bars the kit's hold buffers with every weak cell. Hold repair alone takes the cells of
# HOLD_CELLS, for the commands given, and leaves them barred for every other step.
proc with_hold_cells {script} {
    set cells {}
    foreach name $::env(HOLD_CELLS) {
        lappend cells {*}[get_lib_cells */$name]
    }
    if {[llength $cells]} {
        unset_dont_use $cells
    }
    catch {uplevel 1 $script} result options
    if {[llength $cells]} {
        set_dont_use $cells
    }
    return -options $options $result
}
