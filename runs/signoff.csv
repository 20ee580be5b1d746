name,figure,value
tr_lane,bench_loop_latency_ns,35
tr_lane,cell_area_um2,4609.36
tr_lane,core_area_um2,8645.36
tr_lane,die_area_um2,8852.98
tr_lane,excepted_endpoints,0
tr_lane,exceptions,3
tr_lane,hold_slack_ns,0.007602
tr_lane,period_ns,1
tr_lane,power_mw,16.2642
tr_lane,setup_slack_ns,0.021795
tr_lane,synth_cells,25625
tr_lane,timed_endpoints,26313
tr_lane,wire_length_um,128866
