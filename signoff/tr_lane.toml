include = "signoff/tr_lane.limits.toml"
design = "designs/tr_lane.json"

[files]
synth = "build/synth/tr_lane/tr_lane.v"
def = "build/tr_lane/tr_lane.final.def"
gds = "build/tr_lane/orfs/results/asap7/tr_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tr_lane.shift.sdc"]

# PORT BUDGETS
# Every lane port faces a register of the top in the strip above the lane, at most about 40 um of M5 away,
# but for the bins, whose registers stand by the bin SRAMs in the middle of the strip. A budget is the share
# of the period that the top may take outside the lane pin, counted from the mean clock arrival:
#   inputs on clk_smp: 60 ps clock to output of the top register at SS, 40 ps for its buffer and 40 um of
#     wire, and the 100 ps of skew allowed within a domain across the hierarchy: 200 ps, given 250
#   control inputs (div_start, rst_n): the same, with 150 ps more for their buffer trees along the
#     row of lanes: 400 ps
#   bins, launched by clk_smp registers into the lane's clk_det: 60 ps clock to output, up to 300 um of
#     buffered wire from the middle of the strip at about 0.8 ps/um, and 100 ps of skew: 400 ps, given 500
#     of the 1 ns between a quiet clk_smp edge and the next clk_det edge
#   outputs on clk_smp: 40 ps of buffer and wire, 40 ps setup of the top register at SS, 100 ps of skew:
#     180 ps, given 200
#   scan ports in shift: the next lane's chain is about 80 um away along the north edge; 2 ns of the 10 ns
#     scan clock
# Hold is judged flat across the hierarchy, so every minimum is 0.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "div_start"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after a first placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
    "state_data[45]", "state_data[46]", "state_data[47]", "state_data[48]", "state_data[49]",
    "state_data[50]", "state_data[51]", "state_data[52]", "state_data[53]", "state_data[54]",
    "state_data[55]", "state_data[56]", "state_data[57]", "state_data[58]", "state_data[59]",
    "state_data[60]", "state_data[61]", "state_data[62]", "state_data[63]"
]
reason = "bits 63:45 of the returned loop-state word are zero by the word's layout"

[[allow]]
what = "unread_input"
names = ["bin_data[44]"]
reason = "the lane takes a bin's band edge from its place in the block, so the edge tag is not read"

# GOALS OF RELEASE 1.3
# The lane keeps release 1.2's outline and its 54% within half a point. Its cells may grow by the plan's spare
# cells alone (Spare cells: 53.8 um2) over release 1.2's 4,868.4 um2, power by 0.3% over its 15.30 mW, and setup
# stays at 24.1 ps at the least.
[[goal]]
figure = "die_area_um2"
max = 9350

[[goal]]
figure = "utilization_pct"
value = "100.0 * cell_area_um2 / core_area_um2"
min = 53.5
max = 54.5

[[goal]]
figure = "cell_area_um2"
max = 4922.2

[[goal]]
figure = "power_mw"
max = 15.35

[[goal]]
figure = "setup_slack_ns"
min = 0.0241
