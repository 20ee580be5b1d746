# PORT STAGES
# A port stage is a register that feeds nothing but ports, lanes and SRAMs, leaving out the next stage of a
# scan chain, so that its clock can move against the main tree without a path between them.
proc top_feeds_registers {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set from [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach end [get_pins -quiet [get_fanout -from $from -endpoints_only -flat]] {
            set load [$block findInst [get_full_name [get_property $end instance]]]
            if {$load ne "NULL" && ![[$load getMaster] isBlock] && [lindex [split [get_full_name $end] /] end] ne "SI"} {
                return 1
            }
        }
    }
    return 0
}

# The port stage registers that the given pins reach first.
proc top_stage_registers {pins} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [get_pins -quiet [get_fanout -from $pins -endpoints_only -flat]] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]
                || [dict exists $found [$inst getName]] || [top_feeds_registers $inst]} {
            continue
        }
        dict set found [$inst getName] $inst
    }
    return [dict values $found]
}

# The registers that take the functional inputs named by TOP_INPUT_PORTS.
proc top_input_registers {} {
    top_stage_registers [get_ports $::env(TOP_INPUT_PORTS)]
}

# The registers that take the lanes' outputs.
proc top_capture_registers {} {
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "tr_lane"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    top_stage_registers [get_pins $outputs]
}
