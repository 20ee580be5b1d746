# SCAN SWAP
# Each plain rising-edge flop becomes the mux-scan flop of the same drive and threshold. Both have only a QN
# output, so the chains invert from stage to stage. The divider flops that feed the clock selects stay plain.
# The scan flop has more pins than the master can swap, so a new instance takes the old one's name and nets.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "Port scan_en has no net."
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
        continue
    }
    set drives_clock 0
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[string match "*_mux.u_mux" [$cell getName]]} {
                    set drives_clock 1
                } elseif {[regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                    foreach term [$cell getITerms] {
                        if {[$term isOutputSignal]} {
                            lappend next [$term getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    if {$drives_clock} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}] $name]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
utl::info FLW 913 "Swapped $swapped flops for scan flops; left [llength $kept] clock divider flops plain: [join $kept {, }]."
