foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# UNITS
# Each unit gets a highlight colour of its own, and wires are hidden, so the picture shows the floorplan.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
set group 0
foreach unit $::env(UNITS) {
    select -type Inst -name "${unit}*" -highlight $group
    incr group
}
# Spare cells take the next highlight colour, which no unit has.
select -type Inst -name "SPARE_*" -highlight $group
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
