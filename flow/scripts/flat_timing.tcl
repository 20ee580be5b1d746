# TOP ESTIMATES
# A placed top has no extracted parasitics yet. Given its layout, a session of its own estimates its wires from
# the placement and writes them out, since the layout cannot be read beside the flat netlists.
if {[info exists ::env(TOP_ODB)]} {
    foreach file [concat $::env(TOP_ODB) $::env(LIBS)] {
        if {![file exists $file]} {
            error "flat timing: $file is missing"
        }
    }
    read_db $::env(TOP_ODB)
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    source $::env(PROJECT_DIR)/flow/scripts/set_rc.tcl
    estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
    exit
}

foreach name {LIBS CORNER MODES LANE_NETLIST LANE_SPEF TOP_NETLIST TOP_SPEF TOP_STAGE REPORT} {
    if {![info exists ::env($name)]} {
        error "flat timing: $name is not set"
    }
}
foreach file [concat $::env(LIBS) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF)] {
    if {![file exists $file]} {
        error "flat timing: $file is missing"
    }
}
set routed [expr {$::env(TOP_STAGE) eq "routed"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)

set out [open $::env(REPORT) w]
file delete $::env(REPORT).paths
puts $out "FLAT TIMING $::env(CORNER)"
puts $out "top: $::env(TOP_NETLIST) ($::env(TOP_STAGE)), parasitics $::env(TOP_SPEF)"
puts $out "lanes: $::env(LANE_NETLIST), parasitics $::env(LANE_SPEF)"
puts $out "worst path of each group in full: $::env(REPORT).paths"
if {!$routed} {
    puts $out "The top is placed but not routed: its wires are estimated from the placement, and it has no clock"
    puts $out "tree yet, so all clocks are ideal. Slack across the levels leaves out the skew of the trees."
}

proc by_slack {paths} {
    lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths
}

# Picoseconds of the first path's slack, or a dash where there is no path.
proc slack_ps {paths} {
    if {![llength $paths]} {
        return "      -"
    }
    format "%7.1f" [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc short_name {pin} {
    regsub {/[A-Za-z0-9_]+$} [get_full_name $pin] {} name
    return $name
}

# One row a lane with its worst setup and hold slack, for the paths that each lane's arguments select. Gives the
# worst of all lanes.
proc crossing {out title selections} {
    puts $out [format "\n%-30s setup ps   hold ps" $title]
    set setups {}
    set holds {}
    foreach {lane selection} $selections {
        set setup [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
        set hold [find_timing_paths {*}$selection -path_delay min -group_path_count 1]
        puts $out [format "  %-28s %s   %s" $lane [slack_ps $setup] [slack_ps $hold]]
        lappend setups {*}$setup
        lappend holds {*}$hold
    }
    set holds [by_slack $holds]
    if {[llength $holds]} {
        set path [lindex $holds 0]
        puts $out "  worst hold: [short_name [$path startpoint]] -> [short_name [$path endpoint]]"
    }
    list [slack_ps [by_slack $setups]] [slack_ps $holds]
}

set summary {}
foreach {mode sdc} $::env(MODES) {
    if {![file exists $sdc]} {
        error "flat timing: $sdc is missing"
    }

    # LINK AND PARASITICS
    # Each link starts from no constraints, so every mode gets a fresh design.
    link_design tr_top
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }

    # CONSTRAINTS
    # Port budgets count from the mean arrival of a built tree.
    set ::clock_tree_built $routed
    read_sdc $sdc

    # The lanes' divided clocks, as their own constraints define them, with the top's clk_smp port as source.
    # Shift mode passes clk_smp past the dividers, so it has none.
    if {$mode eq "func"} {
        foreach lane $lanes {
            create_generated_clock -name clk_det_$lane -source [get_ports clk_smp] -master_clock clk_smp \
                -divide_by 2 [get_pins $lane/u_clocks.u_det_mux.u_mux/Y]
            set_clock_uncertainty -setup 60 [get_clocks clk_det_$lane]
            set_clock_uncertainty -hold 8 [get_clocks clk_det_$lane]
            create_generated_clock -name clk_loop_$lane -source [get_ports clk_smp] -master_clock clk_smp \
                -divide_by 4 [get_pins $lane/u_clocks.u_loop_mux.u_mux/Y]
            set_clock_uncertainty -setup 120 [get_clocks clk_loop_$lane]
            set_clock_uncertainty -hold 8 [get_clocks clk_loop_$lane]
        }
    }
    if {$routed} {
        set_propagated_clock [all_clocks]
    }

    puts $out "\nMODE $mode ($sdc)"

    # BINS
    # From the top's bin registers through each lane's bin port to the lane's registers.
    set selections {}
    foreach lane $lanes {
        lappend selections $lane [list -from [get_pins {u_bins.*/CLK}] \
            -through [get_pins [list $lane/bin_data* $lane/bin_valid]]]
    }
    dict set summary $mode bins [crossing $out "bins, top to lane" $selections]

    # LOOP TO SAMPLE
    # From the clk_loop registers of each lane's loop to its clk_smp registers that take mu and the slip.
    if {$mode eq "func"} {
        set selections {}
        foreach lane $lanes {
            set loop_cells [all_registers -clock clk_loop_$lane -cells]
            set ends {}
            foreach pin [get_pins $lane/u_loop.*/D] {
                if {[lsearch -exact $loop_cells [$pin instance]] < 0} {
                    lappend ends $pin
                }
            }
            lappend selections $lane [list -from [all_registers -clock clk_loop_$lane -clock_pins] -to $ends]
        }
        dict set summary $mode loop [crossing $out "loop to sample, in the lane" $selections]
    }

    # CHAIN HOPS
    # Scan chains enter u_lane0 from the top's segment and pass from lane to lane through the top.
    set selections {}
    foreach lane $lanes {
        lappend selections $lane [list -through [get_pins $lane/scan_in*]]
    }
    dict set summary $mode chains [crossing $out "scan chain into the lane" $selections]

    # WORST PATHS
    # Between registers and macros only. A port's budget counts from the mean arrival at the level's own
    # registers, which only that level's sign-off takes, since a flat run mixes in the lanes' registers.
    set starts [all_registers -clock_pins]
    set ends [all_registers -data_pins]
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -sort_by_slack -group_path_count 10 \
            -endpoint_path_count 1]
        set paths [lrange [by_slack $paths] 0 9]
        dict set summary $mode $kind [list [slack_ps $paths]]
        puts $out "\nworst $kind paths, ps"
        foreach path $paths {
            puts $out [format "  %7.1f  %s -> %s" [expr {[$path slack] * 1e12}] [short_name [$path startpoint]] \
                [short_name [$path endpoint]]]
        }
    }

    # BY CLOCK
    # Scan paths keep their checks in the functional mode, since the scan flops' checks at SI carry no condition,
    # so each clock's worst path overall stands beside its worst path that neither ends at a scan input nor
    # starts at a scan port.
    if {$mode eq "func"} {
        puts $out "\nworst setup by capture clock, ps (overall / functional)"
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set paths [by_slack [find_timing_paths -to [get_clocks $clock] -path_delay max -sort_by_slack \
                -group_path_count 2000 -endpoint_path_count 1]]
            if {![llength $paths]} {
                continue
            }
            set functional ""
            foreach path $paths {
                if {![string match "*/SI" [get_full_name [$path endpoint]]]
                        && ![string match "scan_in*" [short_name [$path startpoint]]]} {
                    set functional $path
                    break
                }
            }
            set worst [lindex $paths 0]
            set line [format "  %-18s %7.1f  %s -> %s" $clock [expr {[$worst slack] * 1e12}] \
                [short_name [$worst startpoint]] [short_name [$worst endpoint]]]
            if {$functional eq ""} {
                append line "   / none among its 2,000 worst"
            } else {
                append line [format "   / %7.1f  %s -> %s" [expr {[$functional slack] * 1e12}] \
                    [short_name [$functional startpoint]] [short_name [$functional endpoint]]]
            }
            puts $out $line
        }
    }
    report_checks -path_delay max -group_path_count 1 -format full_clock -digits 1 >> $::env(REPORT).paths
    report_checks -path_delay min -group_path_count 1 -format full_clock -digits 1 >> $::env(REPORT).paths
}

# SUMMARY
puts $out "\nSUMMARY $::env(CORNER), worst slack in ps (setup / hold)"
set misses 0
dict for {mode sections} $summary {
    dict for {section figures} $sections {
        puts $out [format "  %-6s %-7s %s" $mode $section [join $figures " / "]]
        foreach figure $figures {
            if {[string is double -strict [string trim $figure]] && $figure < 0} {
                incr misses
            }
        }
    }
}
if {$misses} {
    puts $out "FLAT TIMING FAIL: $misses negative figures at $::env(CORNER)"
} elseif {!$routed} {
    puts $out "FLAT TIMING OPEN: no negative figure at $::env(CORNER), but the top is only placed"
} else {
    puts $out "FLAT TIMING PASS at $::env(CORNER)"
}
close $out
