include = "signoff/tr_top.limits.toml"
design = "design.json"
patience = 3

[vars]
lane = "build/tr_lane/views"

[files]
synth = "build/synth/tr_top/tr_top.v"
def = "build/tr_top/tr_top.final.def"
gds = "build/tr_top/orfs/results/asap7/tr_top/eco/6_final.gds"

# MACROS
# The lane is hardened: the top sees its abstract, its GDS and one timing view per corner. The SRAMs are the
# kit's, simulated by the project's models, which write the word plainly.
[[macro]]
name = "tr_lane"
lef = "$lane/tr_lane.lef"
gds = "build/tr_lane/orfs/results/asap7/tr_lane/base/6_final.gds"
lib = { slow = "$lane/tr_lane_SS.lib", typical = "$lane/tr_lane_TT.lib", fast = "$lane/tr_lane_FF.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# PORT BUDGETS
# The specification budgets the functional interfaces. scan_en is held low by case analysis in func and high in
# shift, so it has no budget in either mode. scan_in and scan_out meet a top flop or u_lane7 next to their pins
# and get 200 ps in func. In shift every port is timed on scan_clk, and the outside takes 2 ns of its 10 ns
# period.

# hresetn is released on an hclk edge and the hclk logic takes it as a synchronous reset, so it keeps the
# specification's AHB-Lite input budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PORT REGISTERS CLOCKED APART
# The sample input registers hang on a clock tree of their own, set ahead of the main tree from which the input
# delays count, so that their hold at the pins is met without delay cells, by as much as their hold into the
# lanes allows.
[[timing.offset]]
name = ["u_samples.lane_smp_in_data*", "u_samples.lane_smp_in_valid*"]
reason = "the sample input registers are clocked ahead of the main tree for their hold at the sample input pins"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tr_top.shift.sdc"]

# SCAN
# Each chain's top segment is stitched in front of u_lane0, whose scan inputs then carry the segment's last
# stage. With scan_en low the lane reads them nowhere, so they are held alike in both netlists.
[[inserted]]
hold = { scan_en = 0, "u_lane0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and each chain gets the top's segment in front of u_lane0"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
    "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
    "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
    "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
]
reason = "the slave decodes a 4 KiB window, takes beats as single transfers, ignores protection and needs only htrans[1]"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where each scan chain passes from the hclk tree to the clk_smp tree, open while hclk is low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an asynchronous pin, released through a reset synchronizer in clk_smp and another in hclk"

# The hclk logic takes hresetn as a synchronous reset, since AHB-Lite releases it on an hclk edge, and the
# constraints time it there as a bus input. Only its way into clk_smp crosses.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clocks.u_smp_hreset.*"]
modes = ["func"]
reason = "hresetn enters clk_smp only through its reset synchronizer there, which releases on clk_smp"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift the reset synchronizers pass the pins straight through, and the registers they reach only shift"

# HCLK AND CLK_SMP
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_slave.request_toggle*"]
reason = "request toggle of the AHB-Lite slave, taken into clk_smp by two flops"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_ahb.u_core.acknowledge_toggle*", "u_ahb.u_core.commit_tag*", "u_ahb.u_core.commit_valid*",
    "u_clocks.core_rst_n*",
]
reason = "acknowledge and commit toggles, the commit's busy level and the core reset, each into hclk"

[[crossing]]
scheme = "qualified"
from = [
    "u_ahb.u_slave.request_select*", "u_ahb.u_slave.request_write*", "u_ahb.u_slave.request_wdata*",
    "u_ahb.u_slave.stage_words*",
]
reason = "held from the request toggle until its acknowledge, and read in clk_smp after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = [
    "u_ahb.u_core.response_data*", "u_ahb.u_core.response_error*", "u_ahb.u_core.commit_result*",
    "u_scheduler.readback_coef*", "u_scheduler.readback_state*",
]
reason = "held from their toggle until the next request, and read in hclk after the synchronized acknowledge or tag"

# POWER
# Feed points on the M9 straps under each 16 um bump, three along each strap, with a VDD column over the middle
# of the bin SRAMs. The list is the one that the power grid step writes for this die.
[power]
sources.VDD = [
    ["M9", 36.160, 19.000], ["M9", 36.160, 25.000], ["M9", 36.160, 31.000],
    ["M9", 28.160, 19.000], ["M9", 28.160, 25.000], ["M9", 28.160, 31.000],
    ["M9", 36.160, 69.000], ["M9", 36.160, 75.000], ["M9", 36.160, 81.000],
    ["M9", 28.160, 69.000], ["M9", 28.160, 75.000], ["M9", 28.160, 81.000],
    ["M9", 36.160, 119.000], ["M9", 36.160, 125.000], ["M9", 36.160, 131.000],
    ["M9", 28.160, 119.000], ["M9", 28.160, 125.000], ["M9", 28.160, 131.000],
    ["M9", 36.160, 169.000], ["M9", 36.160, 175.000], ["M9", 36.160, 181.000],
    ["M9", 28.160, 169.000], ["M9", 28.160, 175.000], ["M9", 28.160, 181.000],
    ["M9", 84.160, 19.000], ["M9", 84.160, 25.000], ["M9", 84.160, 31.000],
    ["M9", 76.160, 19.000], ["M9", 76.160, 25.000], ["M9", 76.160, 31.000],
    ["M9", 84.160, 69.000], ["M9", 84.160, 75.000], ["M9", 84.160, 81.000],
    ["M9", 76.160, 69.000], ["M9", 76.160, 75.000], ["M9", 76.160, 81.000],
    ["M9", 84.160, 119.000], ["M9", 84.160, 125.000], ["M9", 84.160, 131.000],
    ["M9", 76.160, 119.000], ["M9", 76.160, 125.000], ["M9", 76.160, 131.000],
    ["M9", 84.160, 169.000], ["M9", 84.160, 175.000], ["M9", 84.160, 181.000],
    ["M9", 76.160, 169.000], ["M9", 76.160, 175.000], ["M9", 76.160, 181.000],
    ["M9", 132.160, 19.000], ["M9", 132.160, 25.000], ["M9", 132.160, 31.000],
    ["M9", 124.160, 19.000], ["M9", 124.160, 25.000], ["M9", 124.160, 31.000],
    ["M9", 132.160, 69.000], ["M9", 132.160, 75.000], ["M9", 132.160, 81.000],
    ["M9", 124.160, 69.000], ["M9", 124.160, 75.000], ["M9", 124.160, 81.000],
    ["M9", 132.160, 119.000], ["M9", 132.160, 125.000], ["M9", 132.160, 131.000],
    ["M9", 124.160, 119.000], ["M9", 124.160, 125.000], ["M9", 124.160, 131.000],
    ["M9", 132.160, 169.000], ["M9", 132.160, 175.000], ["M9", 132.160, 181.000],
    ["M9", 124.160, 169.000], ["M9", 124.160, 175.000], ["M9", 124.160, 181.000],
    ["M9", 180.160, 19.000], ["M9", 180.160, 25.000], ["M9", 180.160, 31.000],
    ["M9", 172.160, 19.000], ["M9", 172.160, 25.000], ["M9", 172.160, 31.000],
    ["M9", 180.160, 69.000], ["M9", 180.160, 75.000], ["M9", 180.160, 81.000],
    ["M9", 172.160, 69.000], ["M9", 172.160, 75.000], ["M9", 172.160, 81.000],
    ["M9", 180.160, 119.000], ["M9", 180.160, 125.000], ["M9", 180.160, 131.000],
    ["M9", 172.160, 119.000], ["M9", 172.160, 125.000], ["M9", 172.160, 131.000],
    ["M9", 180.160, 169.000], ["M9", 180.160, 175.000], ["M9", 180.160, 181.000],
    ["M9", 172.160, 169.000], ["M9", 172.160, 175.000], ["M9", 172.160, 181.000],
    ["M9", 236.160, 19.000], ["M9", 236.160, 25.000], ["M9", 236.160, 31.000],
    ["M9", 228.160, 19.000], ["M9", 228.160, 25.000], ["M9", 228.160, 31.000],
    ["M9", 236.160, 69.000], ["M9", 236.160, 75.000], ["M9", 236.160, 81.000],
    ["M9", 228.160, 69.000], ["M9", 228.160, 75.000], ["M9", 228.160, 81.000],
    ["M9", 236.160, 119.000], ["M9", 236.160, 125.000], ["M9", 236.160, 131.000],
    ["M9", 228.160, 119.000], ["M9", 228.160, 125.000], ["M9", 228.160, 131.000],
    ["M9", 236.160, 169.000], ["M9", 236.160, 175.000], ["M9", 236.160, 181.000],
    ["M9", 228.160, 169.000], ["M9", 228.160, 175.000], ["M9", 228.160, 181.000],
    ["M9", 284.160, 19.000], ["M9", 284.160, 25.000], ["M9", 284.160, 31.000],
    ["M9", 276.160, 19.000], ["M9", 276.160, 25.000], ["M9", 276.160, 31.000],
    ["M9", 284.160, 69.000], ["M9", 284.160, 75.000], ["M9", 284.160, 81.000],
    ["M9", 276.160, 69.000], ["M9", 276.160, 75.000], ["M9", 276.160, 81.000],
    ["M9", 284.160, 119.000], ["M9", 284.160, 125.000], ["M9", 284.160, 131.000],
    ["M9", 276.160, 119.000], ["M9", 276.160, 125.000], ["M9", 276.160, 131.000],
    ["M9", 284.160, 169.000], ["M9", 284.160, 175.000], ["M9", 284.160, 181.000],
    ["M9", 276.160, 169.000], ["M9", 276.160, 175.000], ["M9", 276.160, 181.000],
    ["M9", 332.160, 19.000], ["M9", 332.160, 25.000], ["M9", 332.160, 31.000],
    ["M9", 324.160, 19.000], ["M9", 324.160, 25.000], ["M9", 324.160, 31.000],
    ["M9", 332.160, 69.000], ["M9", 332.160, 75.000], ["M9", 332.160, 81.000],
    ["M9", 324.160, 69.000], ["M9", 324.160, 75.000], ["M9", 324.160, 81.000],
    ["M9", 332.160, 119.000], ["M9", 332.160, 125.000], ["M9", 332.160, 131.000],
    ["M9", 324.160, 119.000], ["M9", 324.160, 125.000], ["M9", 324.160, 131.000],
    ["M9", 332.160, 169.000], ["M9", 332.160, 175.000], ["M9", 332.160, 181.000],
    ["M9", 324.160, 169.000], ["M9", 324.160, 175.000], ["M9", 324.160, 181.000],
    ["M9", 380.160, 19.000], ["M9", 380.160, 25.000], ["M9", 380.160, 31.000],
    ["M9", 372.160, 19.000], ["M9", 372.160, 25.000], ["M9", 372.160, 31.000],
    ["M9", 380.160, 69.000], ["M9", 380.160, 75.000], ["M9", 380.160, 81.000],
    ["M9", 372.160, 69.000], ["M9", 372.160, 75.000], ["M9", 372.160, 81.000],
    ["M9", 380.160, 119.000], ["M9", 380.160, 125.000], ["M9", 380.160, 131.000],
    ["M9", 372.160, 119.000], ["M9", 372.160, 125.000], ["M9", 372.160, 131.000],
    ["M9", 380.160, 169.000], ["M9", 380.160, 175.000], ["M9", 380.160, 181.000],
    ["M9", 372.160, 169.000], ["M9", 372.160, 175.000], ["M9", 372.160, 181.000],
    ["M9", 436.160, 19.000], ["M9", 436.160, 25.000], ["M9", 436.160, 31.000],
    ["M9", 428.160, 19.000], ["M9", 428.160, 25.000], ["M9", 428.160, 31.000],
    ["M9", 436.160, 69.000], ["M9", 436.160, 75.000], ["M9", 436.160, 81.000],
    ["M9", 428.160, 69.000], ["M9", 428.160, 75.000], ["M9", 428.160, 81.000],
    ["M9", 436.160, 119.000], ["M9", 436.160, 125.000], ["M9", 436.160, 131.000],
    ["M9", 428.160, 119.000], ["M9", 428.160, 125.000], ["M9", 428.160, 131.000],
    ["M9", 436.160, 169.000], ["M9", 436.160, 175.000], ["M9", 436.160, 181.000],
    ["M9", 428.160, 169.000], ["M9", 428.160, 175.000], ["M9", 428.160, 181.000],
    ["M9", 484.160, 19.000], ["M9", 484.160, 25.000], ["M9", 484.160, 31.000],
    ["M9", 476.160, 19.000], ["M9", 476.160, 25.000], ["M9", 476.160, 31.000],
    ["M9", 484.160, 69.000], ["M9", 484.160, 75.000], ["M9", 484.160, 81.000],
    ["M9", 476.160, 69.000], ["M9", 476.160, 75.000], ["M9", 476.160, 81.000],
    ["M9", 484.160, 119.000], ["M9", 484.160, 125.000], ["M9", 484.160, 131.000],
    ["M9", 476.160, 119.000], ["M9", 476.160, 125.000], ["M9", 476.160, 131.000],
    ["M9", 484.160, 169.000], ["M9", 484.160, 175.000], ["M9", 484.160, 181.000],
    ["M9", 476.160, 169.000], ["M9", 476.160, 175.000], ["M9", 476.160, 181.000],
    ["M9", 532.160, 19.000], ["M9", 532.160, 25.000], ["M9", 532.160, 31.000],
    ["M9", 524.160, 19.000], ["M9", 524.160, 25.000], ["M9", 524.160, 31.000],
    ["M9", 532.160, 69.000], ["M9", 532.160, 75.000], ["M9", 532.160, 81.000],
    ["M9", 524.160, 69.000], ["M9", 524.160, 75.000], ["M9", 524.160, 81.000],
    ["M9", 532.160, 119.000], ["M9", 532.160, 125.000], ["M9", 532.160, 131.000],
    ["M9", 524.160, 119.000], ["M9", 524.160, 125.000], ["M9", 524.160, 131.000],
    ["M9", 532.160, 169.000], ["M9", 532.160, 175.000], ["M9", 532.160, 181.000],
    ["M9", 524.160, 169.000], ["M9", 524.160, 175.000], ["M9", 524.160, 181.000],
    ["M9", 580.160, 19.000], ["M9", 580.160, 25.000], ["M9", 580.160, 31.000],
    ["M9", 572.160, 19.000], ["M9", 572.160, 25.000], ["M9", 572.160, 31.000],
    ["M9", 580.160, 69.000], ["M9", 580.160, 75.000], ["M9", 580.160, 81.000],
    ["M9", 572.160, 69.000], ["M9", 572.160, 75.000], ["M9", 572.160, 81.000],
    ["M9", 580.160, 119.000], ["M9", 580.160, 125.000], ["M9", 580.160, 131.000],
    ["M9", 572.160, 119.000], ["M9", 572.160, 125.000], ["M9", 572.160, 131.000],
    ["M9", 580.160, 169.000], ["M9", 580.160, 175.000], ["M9", 580.160, 181.000],
    ["M9", 572.160, 169.000], ["M9", 572.160, 175.000], ["M9", 572.160, 181.000],
    ["M9", 636.160, 19.000], ["M9", 636.160, 25.000], ["M9", 636.160, 31.000],
    ["M9", 628.160, 19.000], ["M9", 628.160, 25.000], ["M9", 628.160, 31.000],
    ["M9", 636.160, 69.000], ["M9", 636.160, 75.000], ["M9", 636.160, 81.000],
    ["M9", 628.160, 69.000], ["M9", 628.160, 75.000], ["M9", 628.160, 81.000],
    ["M9", 636.160, 119.000], ["M9", 636.160, 125.000], ["M9", 636.160, 131.000],
    ["M9", 628.160, 119.000], ["M9", 628.160, 125.000], ["M9", 628.160, 131.000],
    ["M9", 636.160, 169.000], ["M9", 636.160, 175.000], ["M9", 636.160, 181.000],
    ["M9", 628.160, 169.000], ["M9", 628.160, 175.000], ["M9", 628.160, 181.000],
    ["M9", 684.160, 19.000], ["M9", 684.160, 25.000], ["M9", 684.160, 31.000],
    ["M9", 676.160, 19.000], ["M9", 676.160, 25.000], ["M9", 676.160, 31.000],
    ["M9", 684.160, 69.000], ["M9", 684.160, 75.000], ["M9", 684.160, 81.000],
    ["M9", 676.160, 69.000], ["M9", 676.160, 75.000], ["M9", 676.160, 81.000],
    ["M9", 684.160, 119.000], ["M9", 684.160, 125.000], ["M9", 684.160, 131.000],
    ["M9", 676.160, 119.000], ["M9", 676.160, 125.000], ["M9", 676.160, 131.000],
    ["M9", 684.160, 169.000], ["M9", 684.160, 175.000], ["M9", 684.160, 181.000],
    ["M9", 676.160, 169.000], ["M9", 676.160, 175.000], ["M9", 676.160, 181.000],
    ["M9", 732.160, 19.000], ["M9", 732.160, 25.000], ["M9", 732.160, 31.000],
    ["M9", 724.160, 19.000], ["M9", 724.160, 25.000], ["M9", 724.160, 31.000],
    ["M9", 732.160, 69.000], ["M9", 732.160, 75.000], ["M9", 732.160, 81.000],
    ["M9", 724.160, 69.000], ["M9", 724.160, 75.000], ["M9", 724.160, 81.000],
    ["M9", 732.160, 119.000], ["M9", 732.160, 125.000], ["M9", 732.160, 131.000],
    ["M9", 724.160, 119.000], ["M9", 724.160, 125.000], ["M9", 724.160, 131.000],
    ["M9", 732.160, 169.000], ["M9", 732.160, 175.000], ["M9", 732.160, 181.000],
    ["M9", 724.160, 169.000], ["M9", 724.160, 175.000], ["M9", 724.160, 181.000],
]
sources.VSS = [
    ["M9", 56.160, 19.000], ["M9", 56.160, 25.000], ["M9", 56.160, 31.000],
    ["M9", 48.160, 19.000], ["M9", 48.160, 25.000], ["M9", 48.160, 31.000],
    ["M9", 56.160, 69.000], ["M9", 56.160, 75.000], ["M9", 56.160, 81.000],
    ["M9", 48.160, 69.000], ["M9", 48.160, 75.000], ["M9", 48.160, 81.000],
    ["M9", 56.160, 119.000], ["M9", 56.160, 125.000], ["M9", 56.160, 131.000],
    ["M9", 48.160, 119.000], ["M9", 48.160, 125.000], ["M9", 48.160, 131.000],
    ["M9", 56.160, 169.000], ["M9", 56.160, 175.000], ["M9", 56.160, 181.000],
    ["M9", 48.160, 169.000], ["M9", 48.160, 175.000], ["M9", 48.160, 181.000],
    ["M9", 112.160, 19.000], ["M9", 112.160, 25.000], ["M9", 112.160, 31.000],
    ["M9", 104.160, 19.000], ["M9", 104.160, 25.000], ["M9", 104.160, 31.000],
    ["M9", 112.160, 69.000], ["M9", 112.160, 75.000], ["M9", 112.160, 81.000],
    ["M9", 104.160, 69.000], ["M9", 104.160, 75.000], ["M9", 104.160, 81.000],
    ["M9", 112.160, 119.000], ["M9", 112.160, 125.000], ["M9", 112.160, 131.000],
    ["M9", 104.160, 119.000], ["M9", 104.160, 125.000], ["M9", 104.160, 131.000],
    ["M9", 112.160, 169.000], ["M9", 112.160, 175.000], ["M9", 112.160, 181.000],
    ["M9", 104.160, 169.000], ["M9", 104.160, 175.000], ["M9", 104.160, 181.000],
    ["M9", 160.160, 19.000], ["M9", 160.160, 25.000], ["M9", 160.160, 31.000],
    ["M9", 152.160, 19.000], ["M9", 152.160, 25.000], ["M9", 152.160, 31.000],
    ["M9", 160.160, 69.000], ["M9", 160.160, 75.000], ["M9", 160.160, 81.000],
    ["M9", 152.160, 69.000], ["M9", 152.160, 75.000], ["M9", 152.160, 81.000],
    ["M9", 160.160, 119.000], ["M9", 160.160, 125.000], ["M9", 160.160, 131.000],
    ["M9", 152.160, 119.000], ["M9", 152.160, 125.000], ["M9", 152.160, 131.000],
    ["M9", 160.160, 169.000], ["M9", 160.160, 175.000], ["M9", 160.160, 181.000],
    ["M9", 152.160, 169.000], ["M9", 152.160, 175.000], ["M9", 152.160, 181.000],
    ["M9", 208.160, 19.000], ["M9", 208.160, 25.000], ["M9", 208.160, 31.000],
    ["M9", 200.160, 19.000], ["M9", 200.160, 25.000], ["M9", 200.160, 31.000],
    ["M9", 208.160, 69.000], ["M9", 208.160, 75.000], ["M9", 208.160, 81.000],
    ["M9", 200.160, 69.000], ["M9", 200.160, 75.000], ["M9", 200.160, 81.000],
    ["M9", 208.160, 119.000], ["M9", 208.160, 125.000], ["M9", 208.160, 131.000],
    ["M9", 200.160, 119.000], ["M9", 200.160, 125.000], ["M9", 200.160, 131.000],
    ["M9", 208.160, 169.000], ["M9", 208.160, 175.000], ["M9", 208.160, 181.000],
    ["M9", 200.160, 169.000], ["M9", 200.160, 175.000], ["M9", 200.160, 181.000],
    ["M9", 256.160, 19.000], ["M9", 256.160, 25.000], ["M9", 256.160, 31.000],
    ["M9", 248.160, 19.000], ["M9", 248.160, 25.000], ["M9", 248.160, 31.000],
    ["M9", 256.160, 69.000], ["M9", 256.160, 75.000], ["M9", 256.160, 81.000],
    ["M9", 248.160, 69.000], ["M9", 248.160, 75.000], ["M9", 248.160, 81.000],
    ["M9", 256.160, 119.000], ["M9", 256.160, 125.000], ["M9", 256.160, 131.000],
    ["M9", 248.160, 119.000], ["M9", 248.160, 125.000], ["M9", 248.160, 131.000],
    ["M9", 256.160, 169.000], ["M9", 256.160, 175.000], ["M9", 256.160, 181.000],
    ["M9", 248.160, 169.000], ["M9", 248.160, 175.000], ["M9", 248.160, 181.000],
    ["M9", 312.160, 19.000], ["M9", 312.160, 25.000], ["M9", 312.160, 31.000],
    ["M9", 304.160, 19.000], ["M9", 304.160, 25.000], ["M9", 304.160, 31.000],
    ["M9", 312.160, 69.000], ["M9", 312.160, 75.000], ["M9", 312.160, 81.000],
    ["M9", 304.160, 69.000], ["M9", 304.160, 75.000], ["M9", 304.160, 81.000],
    ["M9", 312.160, 119.000], ["M9", 312.160, 125.000], ["M9", 312.160, 131.000],
    ["M9", 304.160, 119.000], ["M9", 304.160, 125.000], ["M9", 304.160, 131.000],
    ["M9", 312.160, 169.000], ["M9", 312.160, 175.000], ["M9", 312.160, 181.000],
    ["M9", 304.160, 169.000], ["M9", 304.160, 175.000], ["M9", 304.160, 181.000],
    ["M9", 360.160, 19.000], ["M9", 360.160, 25.000], ["M9", 360.160, 31.000],
    ["M9", 352.160, 19.000], ["M9", 352.160, 25.000], ["M9", 352.160, 31.000],
    ["M9", 360.160, 69.000], ["M9", 360.160, 75.000], ["M9", 360.160, 81.000],
    ["M9", 352.160, 69.000], ["M9", 352.160, 75.000], ["M9", 352.160, 81.000],
    ["M9", 360.160, 119.000], ["M9", 360.160, 125.000], ["M9", 360.160, 131.000],
    ["M9", 352.160, 119.000], ["M9", 352.160, 125.000], ["M9", 352.160, 131.000],
    ["M9", 360.160, 169.000], ["M9", 360.160, 175.000], ["M9", 360.160, 181.000],
    ["M9", 352.160, 169.000], ["M9", 352.160, 175.000], ["M9", 352.160, 181.000],
    ["M9", 408.160, 19.000], ["M9", 408.160, 25.000], ["M9", 408.160, 31.000],
    ["M9", 400.160, 19.000], ["M9", 400.160, 25.000], ["M9", 400.160, 31.000],
    ["M9", 408.160, 69.000], ["M9", 408.160, 75.000], ["M9", 408.160, 81.000],
    ["M9", 400.160, 69.000], ["M9", 400.160, 75.000], ["M9", 400.160, 81.000],
    ["M9", 408.160, 119.000], ["M9", 408.160, 125.000], ["M9", 408.160, 131.000],
    ["M9", 400.160, 119.000], ["M9", 400.160, 125.000], ["M9", 400.160, 131.000],
    ["M9", 408.160, 169.000], ["M9", 408.160, 175.000], ["M9", 408.160, 181.000],
    ["M9", 400.160, 169.000], ["M9", 400.160, 175.000], ["M9", 400.160, 181.000],
    ["M9", 456.160, 19.000], ["M9", 456.160, 25.000], ["M9", 456.160, 31.000],
    ["M9", 448.160, 19.000], ["M9", 448.160, 25.000], ["M9", 448.160, 31.000],
    ["M9", 456.160, 69.000], ["M9", 456.160, 75.000], ["M9", 456.160, 81.000],
    ["M9", 448.160, 69.000], ["M9", 448.160, 75.000], ["M9", 448.160, 81.000],
    ["M9", 456.160, 119.000], ["M9", 456.160, 125.000], ["M9", 456.160, 131.000],
    ["M9", 448.160, 119.000], ["M9", 448.160, 125.000], ["M9", 448.160, 131.000],
    ["M9", 456.160, 169.000], ["M9", 456.160, 175.000], ["M9", 456.160, 181.000],
    ["M9", 448.160, 169.000], ["M9", 448.160, 175.000], ["M9", 448.160, 181.000],
    ["M9", 512.160, 19.000], ["M9", 512.160, 25.000], ["M9", 512.160, 31.000],
    ["M9", 504.160, 19.000], ["M9", 504.160, 25.000], ["M9", 504.160, 31.000],
    ["M9", 512.160, 69.000], ["M9", 512.160, 75.000], ["M9", 512.160, 81.000],
    ["M9", 504.160, 69.000], ["M9", 504.160, 75.000], ["M9", 504.160, 81.000],
    ["M9", 512.160, 119.000], ["M9", 512.160, 125.000], ["M9", 512.160, 131.000],
    ["M9", 504.160, 119.000], ["M9", 504.160, 125.000], ["M9", 504.160, 131.000],
    ["M9", 512.160, 169.000], ["M9", 512.160, 175.000], ["M9", 512.160, 181.000],
    ["M9", 504.160, 169.000], ["M9", 504.160, 175.000], ["M9", 504.160, 181.000],
    ["M9", 560.160, 19.000], ["M9", 560.160, 25.000], ["M9", 560.160, 31.000],
    ["M9", 552.160, 19.000], ["M9", 552.160, 25.000], ["M9", 552.160, 31.000],
    ["M9", 560.160, 69.000], ["M9", 560.160, 75.000], ["M9", 560.160, 81.000],
    ["M9", 552.160, 69.000], ["M9", 552.160, 75.000], ["M9", 552.160, 81.000],
    ["M9", 560.160, 119.000], ["M9", 560.160, 125.000], ["M9", 560.160, 131.000],
    ["M9", 552.160, 119.000], ["M9", 552.160, 125.000], ["M9", 552.160, 131.000],
    ["M9", 560.160, 169.000], ["M9", 560.160, 175.000], ["M9", 560.160, 181.000],
    ["M9", 552.160, 169.000], ["M9", 552.160, 175.000], ["M9", 552.160, 181.000],
    ["M9", 608.160, 19.000], ["M9", 608.160, 25.000], ["M9", 608.160, 31.000],
    ["M9", 600.160, 19.000], ["M9", 600.160, 25.000], ["M9", 600.160, 31.000],
    ["M9", 608.160, 69.000], ["M9", 608.160, 75.000], ["M9", 608.160, 81.000],
    ["M9", 600.160, 69.000], ["M9", 600.160, 75.000], ["M9", 600.160, 81.000],
    ["M9", 608.160, 119.000], ["M9", 608.160, 125.000], ["M9", 608.160, 131.000],
    ["M9", 600.160, 119.000], ["M9", 600.160, 125.000], ["M9", 600.160, 131.000],
    ["M9", 608.160, 169.000], ["M9", 608.160, 175.000], ["M9", 608.160, 181.000],
    ["M9", 600.160, 169.000], ["M9", 600.160, 175.000], ["M9", 600.160, 181.000],
    ["M9", 656.160, 19.000], ["M9", 656.160, 25.000], ["M9", 656.160, 31.000],
    ["M9", 648.160, 19.000], ["M9", 648.160, 25.000], ["M9", 648.160, 31.000],
    ["M9", 656.160, 69.000], ["M9", 656.160, 75.000], ["M9", 656.160, 81.000],
    ["M9", 648.160, 69.000], ["M9", 648.160, 75.000], ["M9", 648.160, 81.000],
    ["M9", 656.160, 119.000], ["M9", 656.160, 125.000], ["M9", 656.160, 131.000],
    ["M9", 648.160, 119.000], ["M9", 648.160, 125.000], ["M9", 648.160, 131.000],
    ["M9", 656.160, 169.000], ["M9", 656.160, 175.000], ["M9", 656.160, 181.000],
    ["M9", 648.160, 169.000], ["M9", 648.160, 175.000], ["M9", 648.160, 181.000],
    ["M9", 712.160, 19.000], ["M9", 712.160, 25.000], ["M9", 712.160, 31.000],
    ["M9", 704.160, 19.000], ["M9", 704.160, 25.000], ["M9", 704.160, 31.000],
    ["M9", 712.160, 69.000], ["M9", 712.160, 75.000], ["M9", 712.160, 81.000],
    ["M9", 704.160, 69.000], ["M9", 704.160, 75.000], ["M9", 704.160, 81.000],
    ["M9", 712.160, 119.000], ["M9", 712.160, 125.000], ["M9", 712.160, 131.000],
    ["M9", 704.160, 119.000], ["M9", 704.160, 125.000], ["M9", 704.160, 131.000],
    ["M9", 712.160, 169.000], ["M9", 712.160, 175.000], ["M9", 712.160, 181.000],
    ["M9", 704.160, 169.000], ["M9", 704.160, 175.000], ["M9", 704.160, 181.000],
]

[routing]
top_supply_layer = "M9"

# GOALS OF RELEASE 1.3
# The top keeps release 1.2's die. Its cells may grow by the plan's spare cells and revision ties alone (Spare
# cells: 103.8 and 0.7 um2) over release 1.2's 5,867.1 um2, power by 0.3% over its 184.76 mW, and setup stays at
# release 1.0's +77.7 ps at the least.
[[goal]]
figure = "die_area_um2"
max = 157000

[[goal]]
figure = "cell_area_um2"
max = 5971.6

[[goal]]
figure = "power_mw"
max = 185.3

[[goal]]
figure = "setup_slack_ns"
min = 0.0777
