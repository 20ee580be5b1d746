# DESIGN
export DESIGN_NAME = tr_lane
export DESIGN_NICKNAME = tr_lane
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT_DIR)/build/synth/tr_lane/tr_lane.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tr_lane.func.sdc
export SDC_SOURCE = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/tr_lane.shift.sdc

# LIBRARIES
# Flops and clock buffers take the first threshold named. Repair after the tree and at global route works on
# both modes at both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl

# FLOORPLAN
# Release 1.1's routed lane took 4,904 um2 of cells with its tree and repairs, so 54% needs 9,082 um2 of core:
# 75.33 x 120.42 um is 1,395 sites by 446 rows (9,071 um2, 54.1%), 1.6 tall to 1 wide. The die keeps a 0.54 um
# ring, so its width stays on the top's 0.054 um sites and its height on whole rows. The 467 north pins need 67.2
# um of the 76.41 um edge at every third M5 track.
export DIE_AREA = 0 0 76.41 121.5
export CORE_AREA = 0.54 0.54 75.87 120.96
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/lane_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/check_supplies.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/spare_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/check_constraints.tcl

# CLOCK TREE
# clk_smp leaves aim at LANE_LEAF_LATENCY from the lane pin, or at the divided trees' own latency where that is
# later, and the divided leaves are delayed to the same mean. The trees take SLVT buffers. Every port hop of the
# top carries the 5% derates on the whole clock latency, and the lane's registers set it: with RVT buffers the
# clk_det tree alone took 340 ps and the lane's registers came 346 ps after its pin, with SLVT 287 ps, and the
# lane's own hold buffers fell from 880 to 770 (run r25).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/lane_clock_root.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/lane_clock_tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL
export LANE_LEAF_LATENCY = 230
export LANE_ROOT_DELAY_CELL = BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Hold repair alone takes the kit's hold buffers in RVT besides the buffers, as at the top (Hold buffer cells).
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ROUTING
# Detailed routing starts only from a global route without overflow that misses setup by 10 ps at most. Repair at
# global route aims for 30 ps of setup slack, so that the routed lane keeps its setup goal of +24.1 ps at sign-off,
# which global route reads about 5 ps low. At a margin of 0 its last sizing pass may give the slack of met paths
# to area, which took release 1.0's lane from +16.9 to +4.4 ps there.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/lane_route_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/lane_route_gate.tcl
export LANE_ROUTE_SETUP_MISS = 10
export LANE_ROUTE_SETUP_MARGIN = 30

# SPARE CELLS
# Groups as the plan gives them (Spare cells): a 4 by 6 grid of logic groups over the core, so that every point of
# it lies within 20 um of a group, and two groups with four flops each on clk_smp 10 um south of the context and
# loop control, where release 1.2 placed them. Fixed on those units' centres, the flop groups pushed the units
# away in global placement (the context from y = 110 to 36 um, its output registers 77 um from their pins, which
# cost the top 40 to 130 ps at the lanes' outputs); 10 um south the placement is release 1.2's (run r30).
export SPARE_GROUP = NAND2:2 NOR2:2 INV:2 BUF:1 AOI21:1 OAI21:1 AOI22:1 OAI22:1 MUX2:1 XOR2:1 XNOR2:1
export SPARE_FLOP_GROUP = DFF:4 $(SPARE_GROUP)
export SPARE_GROUPS = 24 2
export SPARE_AREAS = 0.54 0.54 75.87 120.96 4 6
export SPARE_EXTRA = 32.5 99.7 flop clk_smp 51.9 102.2 flop clk_smp
export SPARE_REACH_UM = 20
