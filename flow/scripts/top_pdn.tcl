# LOOSE CELLS
# The floorplan step puts each tie cell beside its load, some of them in the halos of macros, where the rows have
# since been cut. They are unplaced again, so that the supply check sees only cells on rows; global placement
# puts them back.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps for the top's own cells, and an M7 to M9 mesh over the whole die.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing of the technology rules, so both pitches are set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# A lane brings its supplies out on M6 straps, which the top's M7 straps cross.
define_pdn_grid -name lanes -macro -cells {tr_lane} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# An SRAM's supplies are M4 stripes across its width. The core's M5 straps, 5.4 um apart, cross a bin SRAM only
# once each, and through that one strap its drop came to 3%, so every SRAM gets M5 straps of its own, five times
# as dense, joined to its M4 stripes and to the core's M6 straps.
define_pdn_grid -name context_srams -macro -cells {fakeram_256x.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid context_srams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid context_srams -layers {M4 M5}
add_pdn_connect -grid context_srams -layers {M5 M6}
# A bin SRAM, 6 x 11 um and 1.5 mW, has its supply on M4 only, and above its own M5 straps the current ran along two
# of the core's M6 straps, 0.288 um wide and 1.3 ohm/um, to the nearest M7 strap up to 10 um away: the drop at
# u_bin_ram5 came to 2.02% against the top's 2.0% while the cells beside it read 1.25%. The bin SRAMs' grid has
# M6 and M7 straps of its own over each SRAM, so that the current rises straight to the core's M8 straps. M6
# straps alone cut the core's M6 over the SRAM without an M7 strap to take over, and the drop rose to 6.0%. The
# context SRAMs keep the core's M6 and M7: over their column the straps took the tracks of the context words that
# run east to the far lanes, which then missed setup by 107 ps.
define_pdn_grid -name bin_srams -macro -cells {fakeram_32x46} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid bin_srams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid bin_srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid bin_srams -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.5
add_pdn_connect -grid bin_srams -layers {M4 M5}
add_pdn_connect -grid bin_srams -layers {M5 M6}
add_pdn_connect -grid bin_srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bin_srams -layers {M7 M8}
