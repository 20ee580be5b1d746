foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width $::env(IMAGE)
