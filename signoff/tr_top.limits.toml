# Dykhtau-TR top: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # twice the 18,000 estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_32x46 = 1.5
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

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
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["smp_in_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = ["bin_in_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = ["smp_out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 5.0
[[timing.port]]
name = ["bmap_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.200]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
[[timing.port]]
name = "*"                     # clocks, resets and test pins
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"   # complex samples out per clk_smp cycle, all lanes; 64 is full rate
min = 63.9

[[goal]]
figure = "die_area_um2"            # eight lanes of the 54% outline, channels and the SRAM column, at 3.5:1
max = 170000
