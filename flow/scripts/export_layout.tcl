read_db $::env(ODB)
set block [ord::get_db_block]

# Scan outputs are taken off the netlist that is compared with the RTL, which has no chains.
if {[info exists ::env(REMOVE_PORTS)]} {
    foreach base $::env(REMOVE_PORTS) {
        foreach bterm [$block getBTerms] {
            if {[regexp "^${base}(\\\[\\d+\\\])?\$" [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
            }
        }
    }
}

if {[info exists ::env(DEF)]} {
    write_def $::env(DEF)
}
if {[info exists ::env(NETLIST)]} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
}
