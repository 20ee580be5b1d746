read_db $::env(ODB)
set block [ord::get_db_block]

# DROPPED GROUP
# The fault run of the floorplan check takes out one spare group, dont_touch lifted.
set dropped 0
foreach inst [$block getInsts] {
    if {[string match "$::env(GROUP)_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr dropped
    }
}
if {$dropped == 0} {
    utl::error FLW 966 "No instance of $::env(GROUP) in $::env(ODB)."
}
puts "dropped $dropped cells of $::env(GROUP)"
write_db $::env(OUT)
