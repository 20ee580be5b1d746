# Dykhtau-TR lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                  # twice the 27,000 estimate

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% static drop

[routing]
top_layer = "M6"

[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                    # hold
role = "fast"

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
[[timing.clock]]
name = "clk_det"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]
[[timing.clock]]
name = "clk_loop"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "bench_loop_latency_ns"   # last bin at the lane port to the first output at the new phase
max = 52

[[goal]]
figure = "die_area_um2"            # outline at 54% utilization: 5,117 um2 of routed cells, 1.6:1
max = 9700
