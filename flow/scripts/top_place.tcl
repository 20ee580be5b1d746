# SETUP REPAIR
# Control and context words run from the scheduler by the SRAM column to the register sets above the far lanes,
# 650 um away, within one cycle. They are repaired here already, so that the clock tree step starts near closure.
# The detailed placement step does not load the cells barred from use, so they are barred again first.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# TIMING AT PLACEMENT
# Setup at the slow corner, the ten worst paths of each clock, then hold at the fast corner.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
file delete -force $report
foreach clock [all_clocks] {
    report_checks -path_group [get_name $clock] -path_delay max -scenes slow -group_path_count 10 \
        -format end -digits 1 >> $report
}
foreach clock [all_clocks] {
    report_checks -path_group [get_name $clock] -path_delay max -scenes slow -group_path_count 10 \
        -fields {capacitance slew fanout} -digits 1 >> $report
}
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $report
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
