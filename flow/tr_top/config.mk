# DESIGN
export DESIGN_NAME = tr_top
export DESIGN_NICKNAME = tr_top
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT_DIR)/build/synth/tr_top/tr_top.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tr_top.func.sdc
export SDC_SOURCE = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/tr_top.shift.sdc
export TOP_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# The top shares the machine with other runs, so its steps keep to eight threads.
override export NUM_CORES = 8

# LANE VIEWS
# The hardened lane's abstract and its timing views, one per corner.
export LANE_LEF ?= $(PROJECT_DIR)/build/tr_lane/views/tr_lane.lef
export LANE_LIB_SLOW ?= $(PROJECT_DIR)/build/tr_lane/views/tr_lane_SS.lib
export LANE_LIB_FAST ?= $(PROJECT_DIR)/build/tr_lane/views/tr_lane_FF.lib

# LIBRARIES
# The first threshold, LVT, gives the flops and clock buffers. SLVT is kept for repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
SRAMS = fakeram_32x46 fakeram_256x128 fakeram_256x64
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_LIB_SLOW)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/set_rc.tcl

# FLOORPLAN
# A 60 um SRAM column west of u_lane0, lanes 10 um apart at least, and an 80 um strip above them.
export TOP_COLUMN_WIDTH = 60
export TOP_CHANNEL_WIDTH = 10
export TOP_STRIP_HEIGHT = 80
export TOP_BIN_CHANNEL_WIDTH = 20
export TOP_LANE_BAND = 4
export TOP_SRAM_GAP = 1
TOP_OUTLINE := $(shell tclsh $(TOP_SCRIPTS)/top_outline.tcl $(LANE_LEF) $(TOP_COLUMN_WIDTH) $(TOP_CHANNEL_WIDTH) \
    $(TOP_STRIP_HEIGHT) 2.16)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
# The keep-out around every macro is the 2 um band in which no rows are made. The SRAMs' pins face logic in
# narrow channels, so a wider one would leave no room for it.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl

# POWER GRID
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_bumps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/spare_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/check_constraints.tcl

# CLOCK TREE
# The lanes' trunk aims at 150 ps from the clk_smp select, and the top's leaves follow the lanes' registers as
# their timing views give them. Repair follows the tree in its own hook, after the constraints are read again.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock_root.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The trees take SLVT buffers, as the lane's do, so that the main tree can follow the lane's registers, which
# come 287 ps after the lane pin.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL
export TOP_LANE_LATENCY = 150
export TOP_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export TOP_TRUNK_REACH = 200
export TOP_INPUT_REACH = 100
export TOP_DELAY_CELL = BUFx4f_ASAP7_75t_R
# The last step of a port stage's delay, where less than a whole delay cell is missing (about 15 ps at SS).
export TOP_FINE_DELAY_CELL = BUFx4f_ASAP7_75t_SL
# The main tree's registers come this much after the lanes' registers as the placement estimates give them.
# Top to lane paths had over 150 ps of setup slack at SS in release 1.0, and on the routed top the top's tree
# comes out about 20 ps earlier against the lanes than estimated here.
export TOP_LEAF_LAG = 20
# The registers that take these inputs, and those that take the lanes' outputs, have clock trees of their own,
# each set where its hold in and out is even, where they feed nothing but ports, lanes and SRAMs.
export TOP_INPUT_PORTS = smp_in_* bin_in_* bmap_data* bmap_valid
# An SRAM's clock comes early enough for this much hold at its inputs, twice the margin of the repairs.
export TOP_SRAM_HOLD = 30
# Port stages and SRAMs move no further than leaves this much setup at SS on their paths, the top's worst setup
# in release 1.0 (77.7 ps) and a little more.
export TOP_SETUP_KEEP = 80
# A port stage's registers stay within this much of the main tree's and the lanes' registers at SS, as the
# placement estimates give them; the specification allows 100 ps across the hierarchy on the routed top. The
# routed tops of trials t20b, t21, t22, t24b and t24 spanned 6 to 14 ps more than the estimates had (run r25),
# so the budget keeps 15 ps of the 100.
export TOP_SKEW_BUDGET = 85
# The global routes read setup into the SRAMs about this much worse than the routed top (run r20), and a miss
# there clocks the SRAM later again, so an SRAM's clock keeps it in hand as well.
export TOP_SRAM_SETUP_ERROR = 40
# Hold inside a block reads a few ps worse in flat timing than alone, so the top keeps more than the lane's 10.
export HOLD_SLACK_MARGIN = 15
export TOP_HOLD_BUFFER_PERCENT = 40
# Hold repair alone takes the kit's hold buffers in RVT besides the buffers, though the don't-use list bars
# them: they give the most hold delay per cell, per um2 and per uW of leakage at FF and SS (Hold buffer cells,
# Findings), and in trial t21 the top's hold buffers fell from 6,678 to 3,209.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/repair_scenes.tcl
# The stock repair at global route would mend hold too, so the gate script repairs setup there instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route_gate.tcl
export TOP_ROUTE_MISS = 10
export TOP_ROUTE_OVERFLOW = 100
# Hold misses of the global routes within this margin are left to the ECO on the routed top. With the clock
# nets on M6 and M7 the global routes read the lanes' inputs 13 ps worse than the routed top (median), and
# -10 ps is the least negative margin at which the repair there mends no end that the routed top meets.
export TOP_ROUTE_HOLD_MARGIN = -10
# An SRAM at the end of a setup miss at global route is clocked up to TOP_SKEW_LIMIT ps later, until the miss
# has TOP_SKEW_MARGIN ps of slack, in cells of about TOP_SKEW_STEP ps each.
export TOP_SKEW_MARGIN = 50
export TOP_SKEW_LIMIT = 250
export TOP_SKEW_STEP = 20

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_rc.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/tr_lane/orfs/results/asap7/tr_lane/base/6_final.gds

# ECO
# Hold misses of either mode that the extracted wires show are mended on the routed top, with the margin that
# the tree's repair keeps, and the result is the flow's variant eco.
export TOP_ECO_HOLD_MARGIN = 15
export TOP_ECO_RESULTS = $(WORK_HOME)/results/asap7/tr_top/eco

# SPARE CELLS
# Groups as the plan gives them (Spare cells): a 20 by 2 grid of logic groups over the strip north of the lanes
# and a 2 by 3 grid west of u_lane0, so that every point of the strip lies within 40 um of a group; four groups of
# four flops, two on hclk beside the register slave, one on clk_smp beside the core registers and one beside the
# burst scheduler, where release 1.2 placed them. The revision's tie pairs stand beside the register slave.
export SPARE_GROUP = NAND2:2 NOR2:2 INV:2 BUF:1 AOI21:1 OAI21:1 AOI22:1 OAI22:1 MUX2:1 XOR2:1 XNOR2:1
export SPARE_FLOP_GROUP = DFF:4 $(SPARE_GROUP)
export SPARE_GROUPS = 46 4
export SPARE_AREAS = 2.16 123.66 756.81 203.85 20 2 2.16 2.16 72.576 123.66 2 3
export SPARE_EXTRA = 33.2 135.6 flop u_clocks.u_hclk_mux.u_mux/Y 33.2 135.6 flop u_clocks.u_hclk_mux.u_mux/Y \
    119.0 129.6 flop u_clocks.u_smp_mux.u_mux/Y 167.4 135.4 flop u_clocks.u_smp_mux.u_mux/Y
export SPARE_REACH_UM = 40
export SPARE_NEAR = u_ahb.u_slave 8
export REVISION_TIES = u_ahb.u_slave.u_revision 40.0 140.0
