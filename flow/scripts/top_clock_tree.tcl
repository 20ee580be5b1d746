# CLOCK LATENCIES
# The lanes take clk_smp from a trunk of their own at TOP_LANE_LATENCY, or as early as the trunk allows. Each lane's
# timing view gives the latency from its clock pin to its registers, and the top's registers, clk_det's included,
# are delayed to the mean of the lanes' registers and TOP_LEAF_LAG. The pins that the hook before the tree
# left off come back here: top_dividers, top_detached and top_root_nets are its.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set smp_root [lindex $::top_root_nets 0]
set delay_cell $::env(TOP_DELAY_CELL)
set trunk_cell $::env(TOP_TRUNK_CELL)
set ::top_tree_cells {}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc top_buffer {cell loads location name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name $name \
        -net_name $name]
    lappend ::top_tree_cells [get_full_name $buffer]
    return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

proc top_input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# Late arrivals at the clock pins of the registers on one clock's tree: neither a port stage's, an SRAM's or a
# lane's, nor a divider's. all_registers -clock also gives the registers of clocks generated from it, so each
# pin is taken by the clock that reaches it.
proc top_register_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set name [get_full_name $pin]
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {[dict exists $::top_skip $name] || $name in $::top_divider_pins || [[$inst getMaster] isBlock]
                || [get_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc top_mean_latency {clock} {
    set arrivals [top_register_arrivals $clock]
    expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}
}

# Puts buffers between a root and its loads, one at a time, until the mean latency comes within half a buffer
# of the target. Returns the output pins of the chain, first to last.
proc top_delay_root {name loads target location measure} {
    set chain {}
    set step 15.0
    set latency [{*}$measure]
    while {$target - $latency > $step / 2} {
        set buffer [top_buffer $::env(TOP_DELAY_CELL) $loads $location ${name}_delay]
        lappend chain [$buffer findITerm Y]
        detailed_placement
        estimate_parasitics -placement
        set before $latency
        set latency [{*}$measure]
        set step [expr {max($latency - $before, 1.0)}]
    }
    utl::info FLW 981 [format "%s: %d delay buffers, mean latency %.1f ps for %.1f ps." $name [llength $chain] \
        $latency $target]
    return $chain
}

# DETACHED PINS
# Macro clock pins are no leaves of the top's trees, and the port stages' registers belong to trees of their
# own. The database escapes the brackets in a name that the timer gives plainly, so the pins are kept by the
# timer's names.
set ::top_skip {}
foreach entry $::top_detached {
    lassign $entry role iterm net
    if {$role in {lane sram input capture}} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        dict set ::top_skip [get_full_name $pin] $role
    }
}

# DIVIDER TAPS
# One buffer at the root clocks the divider flops, since sign-off wants a tree cell between a clock port and
# every register.
set ::top_divider_pins [lmap divider $::top_dividers {expr {"[[lindex $divider 2] getName]/CLK"}}]
set divider_pins {}
foreach entry $::top_detached {
    lassign $entry role iterm net
    if {$role eq "divider"} {
        $iterm connect $smp_root
        lappend divider_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
lassign [[lindex $::top_dividers 0 2] getLocation] x y
top_buffer $delay_cell [get_pins $divider_pins] [list [microns $x] [microns $y]] divider_clock

# PORT STAGE TREES
# The registers that take the functional inputs, and those that take the lanes' outputs for the outputs and
# SRAMs, hang on trees of their own from the root, so that their clocks can be set ahead of the main tree's
# registers, from which the port delays count.
set select_box [[[$smp_root getFirstOutput] getInst] getBBox]
set root_location [list [microns [$select_box xMin]] [microns [expr {[$select_box yMin] - 2 * [$select_box dy]}]]]
set stage_heads {}
foreach role {input capture} {
    set pins {}
    foreach entry $::top_detached {
        lassign $entry found iterm net
        if {$found eq $role} {
            $iterm connect $smp_root
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[llength $pins]} {
        dict set stage_heads $role [top_buffer $delay_cell [get_pins $pins] $root_location clk_smp_$role]
    }
}

# DIVIDED TREES
# Built in one pass with clk_smp, a divided tree is held back behind the whole clk_smp tree, because its
# divider is not clocked yet. Built now, it starts from the divider at the root. The port stages' trees are
# built in the same pass.
clock_tree_synthesis -no_insertion_delay -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [concat [lmap divider $::top_dividers {
    [[[lindex $divider 1] findITerm Y] getNet] getName
}] [lmap head [dict values $stage_heads] {[[$head findITerm Y] getNet] getName}]]

# HCLK INPUT
# hclk comes from its pin on the west edge to its select beside the clk_smp select through a chain of trunk
# cells, TOP_INPUT_REACH apart at most.
set hclk_root [lindex $::top_root_nets 1]
set hclk_select [[$hclk_root getFirstOutput] getInst]
set hclk_port [$block findBTerm hclk]
foreach iterm [$hclk_select getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [$hclk_port getNet]} {
        set load [get_pins [$hclk_select getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x1 y1
    }
}
set port_box [$hclk_port getBBox]
set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set y0 [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
set count [expr {int(ceil([microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $::env(TOP_INPUT_REACH))) - 1}]
for {set i $count} {$i > 0} {incr i -1} {
    set share [expr {double($i) / ($count + 1)}]
    set x [microns [expr {$x0 + ($x1 - $x0) * $share}]]
    set y [microns [expr {$y0 + ($y1 - $y0) * $share}]]
    set buffer [top_buffer $trunk_cell $load [list $x $y] hclk_input]
    set load [get_pins [$buffer getName]/A]
}

# SRAM CLOCKS
set ::top_sram_leaves {}
# Each SRAM gets a leaf cell of its own, like the leaf that stands nearest to it and on the same parent net, so
# that it is clocked with the registers around it. Hung on the leaf net itself, the SRAMs came 30 to 100 ps late.
foreach entry $::top_detached {
    lassign $entry role iterm net
    if {$role ne "sram"} {
        continue
    }
    set clock clk_smp
    foreach divider $::top_dividers {
        if {[[[lindex $divider 1] findITerm Y] getNet] eq $net} {
            set clock [lindex $divider 0]
        }
    }
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 1e12
    set seen {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        if {[dict exists $::top_skip [get_full_name $pin]] || [get_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set leaf [[$block findITerm [get_full_name $pin]] getNet]
        if {[dict exists $seen [$leaf getName]]} {
            continue
        }
        dict set seen [$leaf getName] 1
        lassign [[$leaf getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_cell [[$best getFirstOutput] getInst]
    set parent NULL
    foreach term [$leaf_cell getITerms] {
        if {[$term isInputSignal]} {
            set parent [$term getNet]
        }
    }
    set sram [$iterm getInst]
    set name "[regsub -all {\W} [$sram getName] _]_clock"
    set cell [odb::dbInst_create $block [$leaf_cell getMaster] ${name}_leaf]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
            $term connect $parent
        } elseif {[$term isOutputSignal]} {
            $term connect $leaf
        }
    }
    $iterm connect $leaf
    set box [$sram getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 3 * $dbu : [$box xMax] + $dbu}]
    $cell setLocation $side $y
    $cell setPlacementStatus PLACED
    lappend ::top_tree_cells ${name}_leaf
    lappend ::top_sram_leaves [$sram getName] $cell
    utl::info FLW 986 [format "%s on a %s leaf of its own beside %s, fed like it from %s." [$sram getName] $clock \
        [$leaf_cell getName] [$parent getName]]
}

# REGISTER TREE HEAD
# The register tree gets its first cell at the root before the lanes are measured, so that the load on the
# clock select stays as it will be.
set tree_loads {}
foreach pin [top_input_pins $smp_root] {
    if {[lindex [split $pin /] 0] ni $::top_tree_cells} {
        lappend tree_loads $pin
    }
}
set smp_head [top_buffer $delay_cell [get_pins $tree_loads] $root_location clk_smp_delay]

# LANE TRUNK
# A balanced binary trunk from the root to the lanes' clock pins, west to east, a buffer at the middle of each
# pair and a repeater halfway along any branch longer than TOP_TRUNK_REACH.
set lane_pins {}
foreach entry $::top_detached {
    lassign $entry role iterm net
    if {$role eq "lane"} {
        $iterm connect $smp_root
        lassign [$iterm getAvgXY] found x y
        lappend lane_pins [list [[$iterm getInst] getName]/clk_smp [microns $x] [microns $y]]
    }
}
set level [lsort -real -index 1 $lane_pins]
set reach $::env(TOP_TRUNK_REACH)
while {[llength $level] > 1} {
    set next {}
    foreach {west east} $level {
        if {$east eq ""} {
            lappend next $west
            continue
        }
        set x [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
        set y [expr {max([lindex $west 2], [lindex $east 2]) + 2.0}]
        set loads {}
        foreach child [list $west $east] {
            lassign $child pin child_x child_y
            if {abs($child_x - $x) > $reach} {
                set repeater [top_buffer $trunk_cell [get_pins $pin] [list [expr {($x + $child_x) / 2}] $y] \
                    lane_clock_repeater]
                set pin [$repeater getName]/A
            }
            lappend loads $pin
        }
        set buffer [top_buffer $trunk_cell [get_pins $loads] [list $x $y] lane_clock]
        lappend next [list [$buffer getName]/A $x $y]
    }
    set level $next
}

# The trunk takes its own strong cell at the root, so that the long way down to the lanes does not load the
# clock select.
set trunk_root [top_buffer $trunk_cell [get_pins [lindex $level 0 0]] $root_location lane_clock]
set trunk_input [$trunk_root getName]/A
detailed_placement
estimate_parasitics -placement
proc top_lane_mean {} {
    set sum 0.0
    foreach lane $::top_lane_pins {
        set sum [expr {$sum + [get_property [get_pins $lane] arrival_max_rise]}]
    }
    expr {$sum / [llength $::top_lane_pins]}
}
set ::top_lane_pins [lmap lane $lane_pins {lindex $lane 0}]
top_delay_root lane_clock [get_pins $trunk_input] $::env(TOP_LANE_LATENCY) $root_location top_lane_mean

# LANE INSERTION
# The lane's slow view gives the latency from its clock pin to its registers as a table over the pin's slew.
proc top_lane_insertion {slew} {
    set file [open $::env(LANE_LIB_SLOW)]
    set text [read $file]
    close $file
    set start [string first {pin("clk_smp")} $text]
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}
    if {$start < 0 || ![regexp -start $start $pattern $text -> template values]} {
        utl::error FLW 982 "The lane's view gives no latency from its clock pin."
    }
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template] $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews $i-1]
    set s1 [lindex $slews $i]
    set v0 [lindex $values $i-1]
    set v1 [lindex $values $i]
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}
# Arrival at each lane's registers: its clock pin and the latency that its view gives behind it.
proc top_lane_arrivals {} {
    lmap lane $::top_lane_pins {
        set pin [get_pins $lane]
        expr {[get_property $pin arrival_max_rise] + [top_lane_insertion [get_property $pin slew_max_rise]]}
    }
}
set lane_arrivals [top_lane_arrivals]
foreach lane $::top_lane_pins arrival $lane_arrivals {
    utl::info FLW 983 [format "%s registers at %.1f ps." $lane $arrival]
}
set target [expr {[tcl::mathop::+ 0.0 {*}$lane_arrivals] / [llength $lane_arrivals] + $::env(TOP_LEAF_LAG)}]
utl::info FLW 984 [format "Lane registers at %.1f ps on average, the top's leaves aim at %.1f ps." \
    [expr {$target - $::env(TOP_LEAF_LAG)}] $target]

# CLK_SMP ROOT
set smp_chain [concat [list [$smp_head findITerm Y]] \
    [top_delay_root clk_smp [get_pins $tree_loads] $target $root_location {top_mean_latency clk_smp}]]
set smp_latency [top_mean_latency clk_smp]

# DIVIDED ROOTS
foreach divider $::top_dividers {
    lassign $divider clock select flop divided_input
    lassign [$select getLocation] x y
    top_delay_root $clock [get_pins [top_input_pins [[$select findITerm Y] getNet]]] $smp_latency \
        [list [microns $x] [microns $y]] [list top_mean_latency $clock]
}

# SCAN CLOCK TAPS
source [file join [file dirname [info script]] shift_taps.tcl]
foreach entry $::top_detached {
    lassign $entry role iterm net
    if {$role ne "shift"} {
        continue
    }
    set select [$iterm getInst]
    set divided_input [lindex $::top_dividers [lsearch -exact -index 1 $::top_dividers $select] 3]
    connect_shift_tap $iterm [get_pins [$select getName]/[[$divided_input getMTerm] getName]] $smp_chain $smp_root
}

# HCLK ROOT
# In shift scan_clk reaches both selects at once, so the hclk tree is delayed until it takes as long from its
# select as the clk_smp tree takes from its own. Its latency is free in the functional mode.
proc top_select_arrival {net} {
    get_property [get_pins [[[$net getFirstOutput] getInst] getName]/Y] arrival_max_rise
}
set target [expr {[top_select_arrival $hclk_root] + $smp_latency - [top_select_arrival $smp_root]}]
lassign [$hclk_select getLocation] x y
top_delay_root hclk [get_pins [top_input_pins $hclk_root]] $target [list [microns $x] [microns $y]] \
    {top_mean_latency hclk}

# REPAIR SCENES
# Port delays count from the mean arrival at the registers, which exists only now, so the constraints are read
# again, on every scene, before the port stages and SRAMs are timed and before repair.
source $::env(TOP_SCRIPTS)/repair_scenes.tcl
estimate_parasitics -placement
set ::hold_scenes {func_fast shift_fast}

# The port delays of the fast scenes count from the register nearest the mean arrival, which moves with every
# port stage, since these hold a third of the top's registers. Their constraints are read again before each
# look at hold.
proc top_fast_constraints {} {
    foreach scene $::hold_scenes sdc [list $::env(SDC_SOURCE) $::env(SHIFT_SDC)] {
        scene_read_constraints $scene $sdc
    }
    set_mode func_slow
}

# Worst setup at the slow corner in the functional mode, likewise.
proc top_setup {direction pins} {
    set path [lindex [find_timing_paths -path_delay max -scenes func_slow $direction $pins -sort_by_slack \
        -group_path_count 1] 0]
    if {$path eq ""} {
        return 1e6
    }
    expr {[$path slack] * 1e12}
}

# Worst hold at the fast corner of the paths into the given pins, or out of the registers of the given clock pins.
proc top_hold {direction pins} {
    set path [lindex [find_timing_paths -path_delay min -scenes $::hold_scenes $direction $pins -sort_by_slack \
        -group_path_count 1] 0]
    if {$path eq ""} {
        return 1e6
    }
    expr {[$path slack] * 1e12}
}

# CLK_SMP WINDOW
# The specification holds the registers of one domain within 100 ps of each other across the hierarchy, the port
# stages included: trial t15 put its input stage 70 ps ahead of the main tree and its capture stage 46 ps after
# it, 131 ps from first to last at SS. The window here is that of the main tree's registers and the lanes'
# (each lane's clock pin and the latency that its slow view gives behind it), at the slow corner, before the
# stages; a stage's registers stay within TOP_SKEW_BUDGET of it.
proc top_stage_pins {role pin} {
    set names {}
    dict for {name found} $::top_skip {
        if {$found eq $role} {
            set inst [lindex [split $name /] 0]
            lappend names [string map {[ \\[ ] \\]} [expr {$pin eq "CLK" ? $name : "$inst/$pin"}]]
        }
    }
    get_pins $names
}

proc top_arrival_range {pins} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# ESTIMATE AND BUDGET
# The placement estimate reads every group of clk_smp registers 9 to 20 ps later than the routed top does, and
# the global routes 11 to 48 ps later, the most at the lanes' trunk (run r25, trials t21 and t22). The span from
# the first register to the last reads 6 to 14 ps narrower on placement estimates than routed, and the window
# and the stages are read on them.
set window [concat [top_register_arrivals clk_smp] [top_lane_arrivals]]
set window [list [tcl::mathfunc::min {*}$window] [tcl::mathfunc::max {*}$window]]
utl::info FLW 985 [format "clk_smp registers of the main tree and the lanes from %.1f to %.1f ps at SS." {*}$window]

# PORT STAGES
# Each port stage starts from the root with no delay, where the hold into its registers is widest and the hold
# out of them narrowest. The capture stage takes delay cells in front of its tree until the two are even, or
# while the setup out of it that this session reads stays above TOP_SETUP_KEEP (a pessimistic reading, 70 ps out
# of the input stage where sign-off found over 400, but balanced by hold alone the stages came out worse on every
# count: run r21, trial t15). Either stage takes delay cells until its first register is within TOP_SKEW_BUDGET
# of the window's last, and none that would put its last register beyond TOP_SKEW_BUDGET from the window's
# first; the window then takes in the stage. The input stage comes last and stops there: balanced by hold on
# the gated lane (trial t17) it came to 36 ps ahead of the main tree on the routed top, and its 1,025 port paths
# took 5,977 hold buffers, where 92 ps ahead they took 688 and the paths on into the lanes 1,158 (t14). A port
# path is short, so a buffer there buys less hold than on the longer way into a lane. Stopped at the window
# (trial t19), it came to 59 ps ahead of the main tree, 86 ps from first to last across the hierarchy.
foreach role {capture input} {
    if {![dict exists $stage_heads $role]} {
        continue
    }
    set head [dict get $stage_heads $role]
    set clocks [top_stage_pins $role CLK]
    set inputs [top_stage_pins $role D]
    set load [get_pins [$head getName]/A]
    set count 0
    top_fast_constraints
    set into [top_hold -to $inputs]
    set out [top_hold -from $clocks]
    # A delay cell takes about 11 ps of hold at FF from the one side and gives it to the other, and takes some
    # 20 ps of setup at SS from the paths out of the stage.
    set budget $::env(TOP_SKEW_BUDGET)
    lassign [top_arrival_range $clocks] first last
    # A delay cell is taken as 25 ps until the first steps show its delay, so that the steps fall short of the
    # window rather than past it. Where less than one delay cell is missing, the last step takes a faster cell,
    # so that the stage does not end up to a whole delay cell inside the budget.
    set step_ps 25.0
    while {$count < 40} {
        set short [expr {[lindex $window 1] - $budget - $first}]
        set cell $delay_cell
        if {$short >= $step_ps} {
            set step [expr {int($short / $step_ps)}]
        } elseif {$short > 0} {
            set step 1
            set cell $::env(TOP_FINE_DELAY_CELL)
        } elseif {$role eq "capture" && $out < $into
                && [set room [expr {int(([top_setup -from $clocks] - $::env(TOP_SETUP_KEEP)) / 20)}]] > 0} {
            set step [expr {min($room, max(1, int(($into - $out) / 22)))}]
            set step [expr {min($step, int(([lindex $window 0] + $budget - $last) / $step_ps))}]
            if {$step < 1} {
                break
            }
        } else {
            break
        }
        set added $step
        for {} {$step > 0} {incr step -1} {
            set buffer [top_buffer $cell $load $root_location clk_smp_${role}_delay]
            set load [get_pins [$buffer getName]/A]
            incr count
        }
        detailed_placement
        estimate_parasitics -placement
        set before $first
        lassign [top_arrival_range $clocks] first last
        if {$first > $before && $cell eq $delay_cell} {
            set step_ps [expr {($first - $before) / $added}]
        }
        top_fast_constraints
        set into [top_hold -to $inputs]
        set out [top_hold -from $clocks]
        utl::info FLW 989 [format "clk_smp_%s: %d more delay cells, %.1f ps each." $role $added $step_ps]
    }
    set window [list [expr {min([lindex $window 0], $first)}] [expr {max([lindex $window 1], $last)}]]
    utl::info FLW 979 [format "clk_smp_%s: %d delay cells, registers from %.1f to %.1f ps, hold %.1f ps into\
        them, %.1f ps out of them, setup %.1f ps out of them." $role $count $first $last $into $out \
        [top_setup -from $clocks]]
}
utl::info FLW 988 [format "clk_smp registers with the port stages from %.1f to %.1f ps at SS." {*}$window]

# SRAM STAGES
# An SRAM needs 50 ps of hold at its inputs. Its leaf cell climbs the tree builder's levels, one cell at a time
# and only to nets of the same phase, while the hold into the SRAM is below TOP_SRAM_HOLD and the narrower of
# the two, and the setup into it stays over TOP_SETUP_KEEP and TOP_SRAM_SETUP_ERROR. It never climbs onto the
# delay cells at a root, which have no drive to spare: loaded there, they made clk_det 80 ps late. Its read
# data leaves it late, so the hold out of it is wide.
foreach {sram cell} $::top_sram_leaves {
    set pins [lmap pin [get_pins -quiet $sram/*] {
        expr {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk" ? $pin : [continue]}
    }]
    set clock [get_pins $sram/clk]
    set into [top_hold -to $pins]
    set out [top_hold -from $clock]
    set inverted 0
    set climbed 0
    set net [[$cell findITerm A] getNet]
    while {$into < $out && $into < $::env(TOP_SRAM_HOLD)} {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] || [$driver getName] in $::top_tree_cells} {
            break
        }
        if {[string match "*INV*" [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
        set above [$net getFirstOutput]
        if {$above eq "NULL" || [[$above getInst] getName] in $::top_tree_cells} {
            break
        }
        if {$inverted} {
            continue
        }
        set previous [[$cell findITerm A] getNet]
        [$cell findITerm A] connect $net
        estimate_parasitics -placement
        set next_into [top_hold -to $pins]
        set next_out [top_hold -from $clock]
        if {[top_setup -to $pins] < $::env(TOP_SETUP_KEEP) + $::env(TOP_SRAM_SETUP_ERROR)
                || min($next_into, $next_out) <= min($into, $out)} {
            [$cell findITerm A] connect $previous
            estimate_parasitics -placement
            break
        }
        set into $next_into
        set out $next_out
        incr climbed
    }
    utl::info FLW 978 [format "%s: leaf %d stages up, hold %.1f ps into it, %.1f ps out of it, setup %.1f ps into\
        it." $sram $climbed $into $out [top_setup -to $pins]]
}

# Nothing that was built here may be sized, moved or removed by repair.
foreach divider $::top_dividers {
    set_dont_touch [lmap inst [lrange $divider 1 2] {$inst getName}]
}
set_dont_touch $::top_tree_cells
global_connect
estimate_parasitics -placement

# The reference registers of the port delays move with the stages, so the constraints are read once more.
source $::env(TOP_SCRIPTS)/repair_scenes.tcl
estimate_parasitics -placement

# The trees as built, before any repair, for a look at the hold that the clocks leave.
write_db $::env(RESULTS_DIR)/4_1_cts_trees.odb

# REPAIR
source $::env(TOP_SCRIPTS)/hold_buffers.tcl
repair_timing_helper -setup
with_hold_cells {
    repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_ARGS)
}
detailed_placement
check_placement -verbose
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
