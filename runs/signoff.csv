name,figure,value
tr_lane,bench_loop_latency_ns,35
tr_lane,cell_area_um2,5117.13
tr_lane,core_area_um2,9480.73
tr_lane,die_area_um2,9698.03
tr_lane,excepted_endpoints,0
tr_lane,exceptions,3
tr_lane,hold_slack_ns,0.007143
tr_lane,period_ns,1
tr_lane,power_mw,17.5204
tr_lane,setup_slack_ns,0.033914
tr_lane,synth_cells,27823
tr_lane,timed_endpoints,29002
tr_lane,wire_length_um,149909
