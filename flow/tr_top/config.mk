# DESIGN
export DESIGN_NAME = tr_top
export DESIGN_NICKNAME = tr_top
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT_DIR)/build/synth/tr_top/tr_top.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tr_top.func.sdc
export SDC_SOURCE = $(SDC_FILE)
export TOP_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# The top shares the machine with other runs, so its steps keep to four threads.
override export NUM_CORES = 4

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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
