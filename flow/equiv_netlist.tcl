read_db $::env(ODB)
set block [ord::get_db_block]

# SCAN PORTS
# The RTL has no scan chains, so its scan outputs are taken off here.
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out(\[\d+\])?$} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# LANE SCAN INPUTS
# At the top the RTL feeds the first lane's scan inputs from the scan_in ports, where the layout feeds them from
# the end of the top's own segment. They are wired as in the RTL, and the chains are left to the scan checks.
if {[info exists ::env(LANE_SCAN_INPUTS)]} {
    set lane [$block findInst $::env(LANE_SCAN_INPUTS)]
    if {$lane eq "NULL"} {
        utl::error FLW 1140 "No instance $::env(LANE_SCAN_INPUTS) for the scan inputs."
    }
    set wired 0
    foreach iterm [$lane getITerms] {
        if {![regexp {^scan_in(\[\d+\])$} [[$iterm getMTerm] getName] -> bit]} continue
        set port [$block findBTerm "scan_in$bit"]
        if {$port eq "NULL"} {
            utl::error FLW 1141 "No port scan_in$bit for [$lane getName]."
        }
        $iterm disconnect
        $iterm connect [$port getNet]
        incr wired
    }
    if {$wired == 0} {
        utl::error FLW 1142 "[$lane getName] has no scan inputs."
    }
    puts "[$lane getName]: $wired scan inputs wired to the scan_in ports"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
