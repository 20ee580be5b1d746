# BIN SRAM CENTRE
# The eight bin SRAMs stand in two columns in the middle of the north strip. The bins' pins and a VDD column of
# bumps are centred on them.
proc top_bin_centre {block} {
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
            set box [$inst getBBox]
            lappend edges [$box xMin] [$box xMax]
        }
    }
    if {[llength $edges] != 16} {
        error "found [expr {[llength $edges] / 2}] bin SRAMs, expected 8"
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 / $dbu}]
}
