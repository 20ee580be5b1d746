# HOLD BUFFERS
# The don't-use list bars the kit's hold buffers with every weak cell. Hold repair alone takes the cells of
# HOLD_CELLS, for the commands given, and leaves them barred for every other step. Cells given as kept are
# dont_touch meanwhile, so that the repair cannot resize them into hold buffers.
proc with_hold_cells {script {kept {}}} {
    set cells {}
    foreach name $::env(HOLD_CELLS) {
        lappend cells {*}[get_lib_cells */$name]
    }
    if {[llength $cells]} {
        unset_dont_use $cells
    }
    if {[llength $kept]} {
        set_dont_touch $kept
    }
    catch {uplevel 1 $script} result options
    if {[llength $kept]} {
        unset_dont_touch $kept
    }
    if {[llength $cells]} {
        set_dont_use $cells
    }
    return -options $options $result
}

# The buffers that the flow put at the input ports.
proc input_port_buffers {} {
    set buffers {}
    foreach port [all_inputs] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                lappend buffers $cell
            }
        }
    }
    return $buffers
}
