name,figure,value
tr_lane,bench_loop_latency_ns,35
tr_lane,cell_area_um2,4903.31
tr_lane,core_area_um2,9071.24
tr_lane,die_area_um2,9283.82
tr_lane,excepted_endpoints,0
tr_lane,exceptions,4
tr_lane,hold_slack_ns,0.010792
tr_lane,period_ns,1
tr_lane,power_mw,15.3427
tr_lane,setup_slack_ns,0.045688
tr_lane,synth_cells,26667
tr_lane,timed_endpoints,23301
tr_lane,utilization_pct,54.0534
tr_lane,wire_length_um,148628
tr_top,bench_samples_per_cycle,63.933
tr_top,cell_area_um2,5709.16
tr_top,core_area_um2,152205
tr_top,die_area_um2,156355
tr_top,excepted_endpoints,2204
tr_top,exceptions,13
tr_top,hold_slack_ns,0.011954
tr_top,max_delays_ns,5.2
tr_top,period_ns,1
tr_top,power_mw,184.963
tr_top,setup_slack_ns,0.132739
tr_top,synth_cells,19140
tr_top,timed_endpoints,32975
tr_top,wire_length_um,636003
