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
# The routed lane with 12 buffer entries takes about 5,130 um2 of cells (4,926 um2 before the buffer's second
# read mux), so 54% needs 9,500 um2 of core: 77.00 x 123.12 um is 1,426 sites by 456 rows, 1.6 tall to 1
# wide. The 467 north pins need 67.2 um of the 78.08 um edge.
export DIE_AREA = 0 0 78.084 124.2
export CORE_AREA = 0.54 0.54 77.544 123.66
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/lane_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/check_supplies.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/check_constraints.tcl

# CLOCK TREE
# clk_smp leaves aim at 300 ps from the lane pin, or at the divided trees' own latency where that is later, and
# the divided leaves are delayed to the same mean.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/lane_clock_root.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/lane_clock_tree.tcl
export LANE_LEAF_LATENCY = 300
export LANE_ROOT_DELAY_CELL = BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Detailed routing starts only from a global route without overflow that misses setup by 10 ps at most. Repair at
# global route aims for 10 ps of setup slack. At a margin of 0 its last sizing pass may give the slack of met paths
# to area, which took release 1.0's lane from +16.9 to +4.4 ps there.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/lane_route_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/lane_route_gate.tcl
export LANE_ROUTE_SETUP_MISS = 10
export LANE_ROUTE_SETUP_MARGIN = 10
