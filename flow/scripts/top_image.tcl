# VIEWS
foreach lef $::env(TOP_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

# PICTURE
# The area is given, because an offscreen session has no window to take it from.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {![info exists ::env(TOP_IMAGE_WIDTH)]} {
    set ::env(TOP_IMAGE_WIDTH) 2400
}
save_image -area $area -width $::env(TOP_IMAGE_WIDTH) $::env(TOP_IMAGE)
