# ROUTED LEVEL
# Each mode is read once per corner, so that every scene takes the port reference register of its own corner.
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}
read_db $::env(METAL_ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_spef -name input [file rootname $::env(METAL_ECO_INPUT)].spef

source [file join [file dirname [info script]] scene_reference.tcl]
set scene_libs {}
foreach corner {fast slow} libs [list $::env(FAST_LIB_FILES) $::env(SLOW_LIB_FILES)] {
    foreach mode {func shift} sdc [list $::env(SDC_SOURCE) $::env(SHIFT_SDC)] {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs -spef input
        scene_read_constraints ${mode}_$corner $sdc
        dict set scene_libs ${mode}_$corner $libs
    }
}
set_mode func_slow

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/metal_eco.rpt w]
proc note {id text} {
    utl::info FLW $id $text
    puts $::report $text
}

# Worst paths by scene
proc report_slack {when suffix} {
    dict for {scene libs} $::scene_libs {
        foreach {kind delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene$suffix -sort_by_slack \
                -group_path_count 1] 0]
            if {$path eq ""} {
                utl::error FLW 1101 "No $kind path in scene $scene $when."
            }
            note 1102 [format "SLACK %s %s %s %.1f ps at %s" $when $scene $kind [expr {[$path slack] * 1e12}] \
                [get_full_name [$path endpoint]]]
        }
    }
}
report_slack before {}

# Instances as read
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [$::block getInsts] {
        lappend snapshot [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $snapshot]
}
set placement_before [placement_snapshot]

# NAMES
# The database keeps instance names with escaped brackets, the netlist without.
proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc find_iterm {reference} {
    set slash [string last / $reference]
    set inst [find_object Inst [string range $reference 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        utl::error FLW 1103 "No instance for pin $reference."
    }
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 1104 "Instance [$inst getName] has no pin [string range $reference [expr {$slash + 1}] end]."
    }
    return $iterm
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_center $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return {}
}

# CHANGE LIST
# References are resolved against the database as read, before any line is applied, so that the order of the
# lines does not change what a pin reference means.
set new_nets {}
set cells {}
set connects {}
set revision {}
foreach path $::env(METAL_ECO_CHANGES) {
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        set where "[file tail $path]:$number"
        switch -- [lindex $words 0] {
            net {
                foreach name [lrange $words 1 end] {
                    if {[find_object Net $name] ne "NULL" || [dict exists $new_nets $name]} {
                        utl::error FLW 1105 "$where: net $name exists already."
                    }
                    dict set new_nets $name {}
                }
            }
            cell {
                lassign $words - name kind
                if {[llength $words] < 4 || [dict exists $cells $name]} {
                    utl::error FLW 1106 "$where: a cell needs a new name, a kind and its pins."
                }
                set pins {}
                foreach item [lrange $words 3 end] {
                    if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $item - pin target]} {
                        utl::error FLW 1107 "$where: $item is no PIN=NET."
                    }
                    dict set pins $pin $target
                }
                dict set cells $name [dict create kind $kind pins $pins where $where]
            }
            connect {
                if {[llength $words] != 3} {
                    utl::error FLW 1108 "$where: connect takes a pin and a net."
                }
                lappend connects [list [lindex $words 1] [lindex $words 2] $where]
            }
            disconnect {
                foreach pin [lrange $words 1 end] {
                    lappend connects [list $pin {} $where]
                }
            }
            revision {
                if {![regexp {^0x[0-9A-Fa-f]{1,2}$} [lindex $words 1]] || [llength $words] != 2} {
                    utl::error FLW 1109 "$where: revision takes one byte, as 0x02."
                }
                set revision [expr {[lindex $words 1]}]
            }
            default {
                utl::error FLW 1110 "$where: unknown command [lindex $words 0]."
            }
        }
    }
    close $channel
}

# Targets
proc resolve {target where} {
    if {$target in {tie0 tie1}} {
        return [list tie $target]
    }
    if {[dict exists $::new_nets $target]} {
        return [list new $target]
    }
    if {[string first / $target] > 0} {
        set net [[find_iterm $target] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 1111 "$where: pin $target has no net."
        }
        return [list net $net]
    }
    set net [find_object Net $target]
    if {$net eq "NULL"} {
        utl::error FLW 1112 "$where: no net $target."
    }
    return [list net $net]
}

dict for {name cell} $cells {
    set resolved {}
    dict for {pin target} [dict get $cell pins] {
        dict set resolved $pin [resolve $target [dict get $cell where]]
    }
    dict set cells $name targets $resolved
}
set moves {}
foreach item $connects {
    lassign $item pin target where
    set iterm [find_iterm $pin]
    if {$target in {tie0 tie1}} {
        utl::error FLW 1131 "$where: tie0 and tie1 belong to a bound cell's group, so only a cell line can name them."
    }
    lappend moves [list $iterm [expr {$target eq "" ? {} : [resolve $target $where]}] $where]
}

# SPARE CELLS
proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Free spares
proc spare_is_free {inst group} {
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} continue
            if {$net eq "NULL" || [$net getName] ne "${group}_TIE0"} {
                return 0
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^(SPARE_G\d+)_([A-Z0-9]+)_\d+$} [$inst getName] - group kind] && [spare_is_free $inst $group]} {
        dict lappend spares $kind [list $inst $group]
    }
}

# Pins that a new cell joins
proc cell_target_points {cell} {
    set points {}
    dict for {pin target} [dict get $cell targets] {
        lassign $target type value
        switch -- $type {
            net {
                set pins [dict get $cell pins]
                if {[string first / [dict get $pins $pin]] > 0} {
                    lappend points [pin_center [find_iterm [dict get $pins $pin]]]
                } else {
                    set point [net_driver_center $value]
                    if {[llength $point]} {
                        lappend points $point
                    }
                }
            }
            new {
                foreach move $::moves {
                    if {[lindex $move 1] eq $target} {
                        lappend points [pin_center [lindex $move 0]]
                    }
                }
            }
        }
    }
    return $points
}

# EDITS
# Spare cells, tie nets and the revision ties are dont_touch, so each edit lifts the flag and sets it back.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc move_iterm {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    if {$net ne "NULL"} {
        set net_keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_keep
        touch $net
    }
    $inst setDoNotTouch $keep
}

proc net_for {target group} {
    lassign $target type value
    switch -- $type {
        net {
            return $value
        }
        new {
            set net [$::block findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $value]
            }
            return $net
        }
        tie {
            if {$value eq "tie0"} {
                return [$::block findNet ${group}_TIE0]
            }
            set iterm [[$::block findInst ${group}_TIEHI] findITerm H]
            if {[$iterm getNet] eq "NULL"} {
                set net [odb::dbNet_create $::block ${group}_TIE1]
                $net setDoNotTouch 1
                move_iterm $iterm $net
            }
            return [$iterm getNet]
        }
    }
}

# The global router follows the edits from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# BINDING
# Nearest free spare by Manhattan distance
set bound {}
dict for {name cell} $cells {
    set kind [dict get $cell kind]
    set points [cell_target_points $cell]
    if {![llength $points]} {
        utl::error FLW 1113 "[dict get $cell where]: cell $name joins no existing pin."
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    set best {}
    if {[dict exists $spares $kind]} {
        foreach candidate [dict get $spares $kind] {
            lassign $candidate inst group
            if {[dict exists $bound [$inst getName]]} continue
            set box [$inst getBBox]
            set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst $group]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 1114 "[dict get $cell where]: no free spare of kind $kind for $name."
    }
    lassign $best distance inst group
    dict set bound [$inst getName] $name

    dict for {pin target} [dict get $cell targets] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            utl::error FLW 1115 "[dict get $cell where]: [[$inst getMaster] getName] has no signal pin $pin."
        }
        if {$pin eq "CLK"} {
            utl::error FLW 1116 "[dict get $cell where]: a spare flop keeps its clock."
        }
        move_iterm $iterm [net_for $target $group]
    }
    note 1117 [format "BIND %s -> %s (%s) %.2f um" $name [$inst getName] [[$inst getMaster] getName] \
        [expr {double($distance) / $dbu}]]
}

# PINS MOVED AND NETS CUT
foreach move $moves {
    lassign $move iterm target where
    set net NULL
    if {$target ne ""} {
        set net [net_for $target {}]
    }
    move_iterm $iterm $net
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    note 1118 [format "CONNECT %s/%s -> %s" $inst_name [[$iterm getMTerm] getName] \
        [expr {$net eq "NULL" ? "open" : [$net getName]}]]
}

# REVISION
# Each bit's net moves to the tie cell of its value, and the other cell of the pair is left open.
proc revision_read {prefix} {
    set value 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set net [[[find_object Inst "$prefix.g_bit\[$bit\].u_high"] findITerm H] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            set value [expr {$value | (1 << $bit)}]
        }
    }
    return $value
}

if {$revision ne ""} {
    if {![info exists ::env(REVISION_TIES)]} {
        utl::error FLW 1119 "This level has no revision ties."
    }
    set prefix [lindex $::env(REVISION_TIES) 0]
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [find_object Inst "$prefix.g_bit\[$bit\].u_high"]
        set low [find_object Inst "$prefix.g_bit\[$bit\].u_low"]
        if {$high eq "NULL" || $low eq "NULL"} {
            utl::error FLW 1120 "Revision bit $bit has no pair of tie cells under $prefix."
        }
        set wanted [expr {($revision >> $bit) & 1 ? [$high findITerm H] : [$low findITerm L]}]
        set other [expr {($revision >> $bit) & 1 ? [$low findITerm L] : [$high findITerm H]}]
        set net [$other getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set open [$wanted getNet]
        move_iterm $other NULL
        if {$open ne "NULL"} {
            move_iterm $wanted NULL
            if {![llength [$open getITerms]] && ![llength [$open getBTerms]]} {
                dict unset touched [$open getName]
                $open setDoNotTouch 0
                odb::dbNet_destroy $open
            }
        }
        move_iterm $wanted $net
        note 1121 [format "REVISION bit %d on %s" $bit [string map {\\ {}} [[$wanted getInst] getName]]]
    }
    set read_back [revision_read $prefix]
    note 1122 [format "revision: 0x%02X" $read_back]
    if {$read_back != $revision} {
        utl::error FLW 1123 [format "The tie pairs read 0x%02X, not 0x%02X." $read_back $revision]
    }
}

# Drivers of the changed nets
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
        utl::error FLW 1124 "Net $name has $drivers drivers and $loads loads after the changes."
    }
}
note 1125 "NETS [dict size $touched] changed: [lsort [dict keys $touched]]"

# ROUTING
# Only the changed nets lose their wires, so the other nets keep their guides and the detailed router loads their
# wires as they are.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt

if {[file size $::env(REPORTS_DIR)/metal_eco_drc.rpt] > 0} {
    utl::error FLW 1127 "Detailed routing left violations, listed in metal_eco_drc.rpt."
}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        utl::error FLW 1128 "Net $name has no wire after routing."
    }
}

if {$placement_before ne [placement_snapshot]} {
    utl::error FLW 1126 "The routing moved, added, removed or resized an instance."
}
note 1130 "INSTANCES [llength $placement_before] unchanged"

# TIMING AFTER
# Each scene gets a twin on the new extraction, in the same mode, so that it keeps its reference register.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/metal_eco.spef
read_spef -name eco $::env(REPORTS_DIR)/metal_eco.spef
dict for {scene libs} $scene_libs {
    set_mode $scene
    define_scene ${scene}_after -mode $scene -liberty $libs -spef eco
}
report_slack after _after

# Paths through the bound cells
dict for {spare name} $bound {
    foreach iterm [signal_iterms [$block findInst $spare]] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins $spare/[[$iterm getMTerm] getName]]
        foreach {kind delay scene} {setup max func_slow hold min func_fast} {
            set path [lindex [find_timing_paths -through $pin -path_delay $delay -scenes ${scene}_after \
                -group_path_count 1] 0]
            if {$path eq ""} {
                note 1129 [format "THROUGH %s %s %s: no timed path" $name $scene $kind]
                continue
            }
            note 1129 [format "THROUGH %s %s %s %.1f ps at %s" $name $scene $kind [expr {[$path slack] * 1e12}] \
                [get_full_name [$path endpoint]]]
        }
    }
}
close $report

# Variant for the final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(METAL_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
