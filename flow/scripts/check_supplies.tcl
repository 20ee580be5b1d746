# SUPPLY CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $loose]} {
    utl::error FLW 931 "[llength $loose] supply pins are not connected, such as [lrange $loose 0 4]."
}
