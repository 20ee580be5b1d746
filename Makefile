include tools/tools.mk

PROJECT_DIR := $(CURDIR)
BUILD := $(PROJECT_DIR)/build
THREADS ?= 8
export PROJECT_DIR PLATFORM_DIR

empty :=
space := $(empty) $(empty)
comma := ,

LEVELS := tr_lane tr_top

.PHONY: all
all: $(foreach level,$(LEVELS),$(level)-finish) tr_lane-views

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_FLAVORS := LVT RVT SLVT
# The weak cells' pattern also bars the hold buffers (HB*xp67). Hold repair alone takes those back at both levels
# (HOLD_CELLS in the flow settings), since they give more hold delay per cell, per um2 and per uW of leakage than
# any buffer.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
kit_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*)))
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAMS := fakeram_32x46 fakeram_256x128 fakeram_256x64

# The top's first lane takes its scan inputs from the scan_in ports in the netlist that is compared with the RTL,
# as in the RTL (flow/equiv_netlist.tcl).
EQUIV_WIRING.tr_top := LANE_SCAN_INPUTS=u_lane0

# SOURCES
# Wrappers that need particular kit cells have their own version for synthesis in rtl/common/asap7.
kit_wrappers := $(wildcard rtl/common/asap7/*.v)
common_rtl := $(filter-out $(patsubst rtl/common/asap7/%,rtl/common/%,$(kit_wrappers)),$(wildcard rtl/common/*.v)) \
    $(kit_wrappers)
# The lane holds no SRAM and no revision, so their wrappers are no input of its stages.
lane_rtl := $(filter-out rtl/common/sram_% rtl/common/asap7/revision_ties.v,$(common_rtl))
RTL.tr_lane := $(wildcard rtl/lane/*.v) $(lane_rtl)
RTL.tr_top := $(wildcard rtl/top/*.v) $(wildcard rtl/lane/*.v) $(common_rtl)
BLACKBOXES.tr_lane :=
BLACKBOXES.tr_top := tr_lane
MACRO_LIBS.tr_lane :=
MACRO_LIBS.tr_top := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
# The equivalence check compares with the RTL as simulated, with the plain clock select of rtl/common. The clock
# gate has only the kit's version, as in the benches: against the latch of a behavioural model, the checker paired
# none of the twelve latches with the gates of the placed lane and left the gated registers undecided after its
# 1,200 s. The revision's tie cells have only the kit's version.
ref_common := $(wildcard rtl/common/*.v) rtl/common/asap7/clock_gate.v rtl/common/asap7/revision_ties.v
REF_RTL.tr_lane := $(wildcard rtl/lane/*.v) $(filter-out rtl/common/sram_% rtl/common/asap7/revision_ties.v,$(ref_common))
REF_RTL.tr_top := $(wildcard rtl/top/*.v) $(wildcard rtl/lane/*.v) $(ref_common)
# Scripts that only report or draw, and the metal ECO, which works on a copy of a routed level, are left out of
# the stage keys.
REPORT_SCRIPTS := flow/scripts/metal_eco.tcl flow/scripts/report_timing.tcl flow/scripts/save_picture.tcl flow/scripts/write_views.tcl \
    flow/scripts/lane_clock_report.tcl flow/scripts/flat_timing.tcl flow/scripts/top_clock_report.tcl \
    flow/scripts/top_image.tcl flow/scripts/unit_picture.tcl flow/scripts/handoff_gds.py \
    flow/scripts/readback_views.tcl flow/scripts/hold_census.tcl flow/scripts/hold_census.py \
    flow/scripts/grt_correlation.tcl flow/scripts/grt_correlation.py flow/scripts/hold_cells.py \
    flow/scripts/pending_row.py flow/scripts/readback_rule.py flow/scripts/spare_table.py
FLOW_SCRIPTS.tr_lane := $(filter-out flow/scripts/top_% $(REPORT_SCRIPTS),$(wildcard flow/scripts/*))
FLOW_SCRIPTS.tr_top := $(filter-out flow/scripts/lane_% $(REPORT_SCRIPTS),$(wildcard flow/scripts/*))

# STAGE KEYS
# A stage is redone when the content of its inputs changes: its stamp is named by a hash of the files and
# settings that it reads, and of the key of the stage before it.
key = $(shell { cat $(sort $(1)) /dev/null 2>/dev/null; printf '%s' '$(2)'; } | sha256sum | cut -c1-16)

define level_keys
KEY.$(1).synth := $$(call key,$$(RTL.$(1)) $$(MACRO_LIBS.$(1)) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk,\
    $$(SYNTH_EFFORT) $$(DONT_USE) $$(VT_FLAVORS) $$(BLACKBOXES.$(1)))
KEY.$(1).floorplan := $$(call key,flow/$(1)/config.mk $$(FLOW_SCRIPTS.$(1)) $$(wildcard constraints/$(1).*.sdc),\
    $$(KEY.$(1).synth) $$(DONT_USE) $$(DEPENDS.$(1)))
KEY.$(1).place := $$(call key,,$$(KEY.$(1).floorplan) place)
KEY.$(1).cts := $$(call key,,$$(KEY.$(1).place) cts)
KEY.$(1).route := $$(call key,,$$(KEY.$(1).cts) route)
KEY.$(1).finish := $$(call key,,$$(KEY.$(1).route) finish)
KEY.$(1).equiv := $$(call key,$$(REF_RTL.$(1)) tools/tools.mk,$$(KEY.$(1).place) equiv)
KEY.$(1).views := $$(call key,flow/scripts/write_views.tcl,$$(KEY.$(1).finish) views)
endef
DEPENDS.tr_top = $(KEY.tr_lane.views)
$(foreach level,$(LEVELS),$(eval $(call level_keys,$(level))))

stamp = $(BUILD)/$(1)/stamps/$(2).$(KEY.$(1).$(2))

# $(call mark,LEVEL,STAGE): the recipe's last line
mark = rm -f $(BUILD)/$(1)/stamps/$(2).* && touch $(call stamp,$(1),$(2))

# FLOW
RESULTS.tr_lane := $(BUILD)/tr_lane/orfs/results/asap7/tr_lane/base
RESULTS.tr_top := $(BUILD)/tr_top/orfs/results/asap7/tr_top/base

# $(call orfs,LEVEL,TARGETS): the flow's steps one after another, even under make -j, since its do- targets
# name no order among themselves
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
    WORK_HOME=$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOLS) $(2)

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-finish
$(1)-synth: $(call stamp,$(1),synth)
$(1)-floorplan: $(call stamp,$(1),floorplan)
$(1)-place: $(call stamp,$(1),place)
$(1)-cts: $(call stamp,$(1),cts)
$(1)-route: $(call stamp,$(1),route)
$(1)-finish: $(call stamp,$(1),finish)

$(call stamp,$(1),synth):
	@mkdir -p $(BUILD)/$(1)/stamps
	$$(call synthesize,$(1),$(BUILD)/synth/$(1),$(RTL.$(1)),constraints/$(1).func.sdc,\
	    $(call kit_libs,SS) $(MACRO_LIBS.$(1)),$(BLACKBOXES.$(1)))
	$$(call mark,$(1),synth)

$(call stamp,$(1),floorplan): | $(call stamp,$(1),synth)
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(RESULTS.$(1))
	cp $(BUILD)/synth/$(1)/$(1).v $(RESULTS.$(1))/1_2_yosys.v
	cp constraints/$(1).func.sdc $(RESULTS.$(1))/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth do-floorplan)
	$$(call mark,$(1),floorplan)

$(call stamp,$(1),place): | $(call stamp,$(1),floorplan)
	$$(call orfs,$(1),do-place)
	ODB=$(RESULTS.$(1))/3_place.odb DEF=$(BUILD)/$(1)/$(1).placed.def NETLIST=$(BUILD)/$(1)/$(1).placed.v \
	    $$(call pnr_script,flow/scripts/export_layout.tcl,$(BUILD)/$(1)/export_place.log)
	$$(call mark,$(1),place)

$(call stamp,$(1),cts): | $(call stamp,$(1),place)
	$$(call orfs,$(1),do-cts)
	$$(call mark,$(1),cts)

$(call stamp,$(1),route): | $(call stamp,$(1),cts)
	$$(call orfs,$(1),do-route)
	$$(call mark,$(1),route)

$(call stamp,$(1),finish): | $(call stamp,$(1),route)
	$$(call orfs,$(1),do-finish do-gds)
	ODB=$(RESULTS.$(1))/6_final.odb DEF=$(BUILD)/$(1)/$(1).final.def NETLIST=$(BUILD)/$(1)/$(1).final.v \
	    $$(call pnr_script,flow/scripts/export_layout.tcl,$(BUILD)/$(1)/export_finish.log)
	$$(call mark,$(1),finish)

# CHECKS
.PHONY: $(1)-check $(1)-check-routed $(1)-report $(1)-picture $(1)-early $(1)-equiv
$(1)-check: $(call stamp,$(1),place)
	ODB=$(RESULTS.$(1))/3_place.odb LEVEL=$(1) STAGE=placed CONFIG=flow/$(1)/config.mk \
	    LIBS="$(call kit_libs,SS)" $$(call pnr_script,flow/check_floorplan.tcl,$(BUILD)/$(1)/check_floorplan.log)
	@tail -3 $(BUILD)/$(1)/check_floorplan.log

# The same check on the routed level, where the lane's utilization is held to its target.
$(1)-check-routed: $(call stamp,$(1),finish)
	ODB=$(RESULTS.$(1))/6_final.odb LEVEL=$(1) STAGE=routed CONFIG=flow/$(1)/config.mk \
	    LIBS="$(call kit_libs,SS)" $$(call pnr_script,flow/check_floorplan.tcl,$(BUILD)/$(1)/check_routed.log)
	@tail -3 $(BUILD)/$(1)/check_routed.log

$(1)-report: $(call stamp,$(1),place)
	ODB=$(RESULTS.$(1))/3_place.odb SDC=constraints/$(1).func.sdc LIBS="$(call kit_libs,SS) $(MACRO_LIBS.$(1))" \
	    CONFIG=flow/$(1)/config.mk OUT_DIR=$(BUILD)/$(1) \
	    $$(call pnr_script,flow/scripts/report_timing.tcl,$(BUILD)/$(1)/place_timing.rpt)
	@grep "^clock \|stages" $(BUILD)/$(1)/place_timing.rpt

$(1)-picture: $(call stamp,$(1),place)
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS)" DEF=$(BUILD)/$(1)/$(1).placed.def \
	    IMAGE=$(BUILD)/$(1)/$(1).placed.png openroad -exit -no_init flow/scripts/save_picture.tcl \
	    > $(BUILD)/$(1)/picture.log 2>&1

$(1)-early: $(call stamp,$(1),place)
	signoff run signoff/$(1).toml --early build/$(1)/$(1).placed.def

$(1)-equiv: $(call stamp,$(1),equiv)

$(call stamp,$(1),equiv): | $(call stamp,$(1),place)
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/ref $(BUILD)/$(1)/equiv/net
	cp -r $(BUILD)/synth/$(1)/stages $(BUILD)/$(1)/equiv/stages
	$$(call reference,$(1),$(BUILD)/$(1)/equiv/ref/ref.v,$(REF_RTL.$(1)),$(call kit_libs,SS) $(MACRO_LIBS.$(1)),\
	    $(BLACKBOXES.$(1)),scan_out)
	ODB=$(RESULTS.$(1))/3_place.odb NETLIST=$(BUILD)/$(1)/equiv/net/net.v $(EQUIV_WIRING.$(1)) \
	    $$(call pnr_script,flow/equiv_netlist.tcl,$(BUILD)/$(1)/equiv/export.log)
	$$(call equivalence,$(BUILD)/$(1)/equiv,$(1),$(call kit_libs,SS) $(MACRO_LIBS.$(1)),clk_smp,\
	    scan_en=0 scan_mode=0)
	$$(call mark,$(1),equiv)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# LANE VIEWS
# The top reads the lane through its abstract and one Liberty view per corner, each written in a session of
# its own, since a session with several corners gives every view the slow clock-to-output.
VIEW_CORNERS := SS TT FF
LANE_VIEWS := $(BUILD)/tr_lane/views

.PHONY: tr_lane-views
tr_lane-views: $(call stamp,tr_lane,views)

$(call stamp,tr_lane,views): | $(call stamp,tr_lane,finish)
	rm -rf $(LANE_VIEWS)
	mkdir -p $(LANE_VIEWS)
	grep -v "^set_driving_cell" constraints/tr_lane.func.sdc > $(LANE_VIEWS)/tr_lane.views.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	    ODB=$(RESULTS.tr_lane)/6_final.odb SPEF=$(RESULTS.tr_lane)/6_final.spef SDC=$(LANE_VIEWS)/tr_lane.views.sdc \
	    LIBS="$(call kit_libs,$(corner))" CORNER=$(corner) OUT=$(LANE_VIEWS) \
	    $(call pnr_script,flow/scripts/write_views.tcl,$(LANE_VIEWS)/$(corner).log) &&) true
	$(call mark,tr_lane,views)

# LANE CLOCKS
# Insertion delay, skew and port-register spread on the routed lane with its extracted parasitics, and its
# utilization and threshold mix, held to the specification's targets.
LANE_TARGETS := SMP_INSERTION_PS=600 DIVIDED_INSERTION_PS=710 DOMAIN_SKEW_PS=100 DIVIDED_SKEW_PS=80 PORT_BAND_PCT=5 \
    UTILIZATION_MIN_PCT=53.5 UTILIZATION_MAX_PCT=54.5 SLVT_MAX_PCT=32

.PHONY: tr_lane-clocks
tr_lane-clocks: $(call stamp,tr_lane,finish)
	ODB=$(RESULTS.tr_lane)/6_final.odb SPEF=$(RESULTS.tr_lane)/6_final.spef SDC=constraints/tr_lane.func.sdc \
	    LIBS="$(call kit_libs,SS)" $(LANE_TARGETS) \
	    $(call pnr_script,flow/scripts/lane_clock_report.tcl,$(BUILD)/tr_lane/clock_report.log)
	@grep "^FIGURE\|^FAIL\|^NOTE\|^CLOCK REPORT" $(BUILD)/tr_lane/clock_report.log

# The lane's own figures and views first, then the whole sign-off run.
.PHONY: tr_lane-signoff
tr_lane-signoff: tr_lane-clocks tr_lane-views
	signoff run signoff/tr_lane.toml

# A small picture of the routed lane.
.PHONY: tr_lane-layout-picture
tr_lane-layout-picture: $(call stamp,tr_lane,finish)
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS)" DEF=$(BUILD)/tr_lane/tr_lane.final.def IMAGE_WIDTH=480 \
	    IMAGE=$(BUILD)/tr_lane/tr_lane.routed.png openroad -exit -no_init flow/scripts/save_picture.tcl \
	    > $(BUILD)/tr_lane/routed_picture.log 2>&1

# The floorplan check must fail on a copy of the routed lane with its corner spare group taken out: the plan's
# counts and the reach of the core's corner both break.
.PHONY: spare-fault
spare-fault: $(call stamp,tr_lane,finish)
	mkdir -p $(BUILD)/tr_lane/fault
	ODB=$(RESULTS.tr_lane)/6_final.odb GROUP=SPARE_G00 OUT=$(BUILD)/tr_lane/fault/no_group.odb \
	    $(call pnr_script,tests/drop_spare_group.tcl,$(BUILD)/tr_lane/fault/drop.log)
	ODB=$(BUILD)/tr_lane/fault/no_group.odb LEVEL=tr_lane STAGE=routed CONFIG=flow/tr_lane/config.mk \
	    LIBS="$(call kit_libs,SS)" $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl \
	    > $(BUILD)/tr_lane/fault/check.log 2>&1; test $$? -ne 0
	grep -q "^FAIL a point at .* from the nearest spare group" $(BUILD)/tr_lane/fault/check.log
	grep -q "^FAIL 25 spare groups, the plan has 26" $(BUILD)/tr_lane/fault/check.log
	@echo "SPARE FAULT CAUGHT: the floorplan check fails the lane without SPARE_G00"

# The top places the lane by its abstract and times it by its views.
$(call stamp,tr_top,floorplan): | $(call stamp,tr_lane,views)

# BENCH
# The benches of both levels on the RTL, with their coverage and mutants, through the sign-off command. Coverage
# is part of CI from the RTL freeze on.
SIGNOFF_JOBS ?= 8

.PHONY: bench bench-tr_lane bench-tr_top
bench: bench-tr_lane bench-tr_top

bench-tr_lane:
	signoff run signoff/tr_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench.tr_lane

bench-tr_top:
	signoff run signoff/tr_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench.tr_top

# The top's constraints judged on its synthesized netlist, so that CI needs no routed lane.
.PHONY: tr_top-early-synth
tr_top-early-synth: $(call stamp,tr_top,synth)
	signoff run signoff/tr_top.toml --early build/synth/tr_top/tr_top.v --out build/signoff/tr_top.early

# CI
# The benches, the lane's flow through placement with its floorplan check, the early sign-off runs of both
# levels and the equivalence of the placed lane with its RTL.
.PHONY: ci
ci: bench tr_lane-check tr_lane-early tr_lane-equiv tr_top-early-synth readback-rule-faults

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(foreach level,$(LEVELS),$(BUILD)/$(level))

# TOP LEVEL
# The top's picture needs the SRAM and lane abstracts besides the kit's cells.
TOP_REPORTS := $(BUILD)/tr_top/orfs/reports/asap7/tr_top/base
TOP_IMAGE_LEFS := $(KIT_LEFS) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(LANE_VIEWS)/tr_lane.lef

.PHONY: tr_top-image tr_top-bumps
tr_top-image: $(call stamp,tr_top,place)
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_LEFS="$(TOP_IMAGE_LEFS)" TOP_IMAGE_DEF=$(BUILD)/tr_top/tr_top.placed.def \
	    TOP_IMAGE=$(BUILD)/tr_top/tr_top.placed.png openroad -gui -exit -no_splash flow/scripts/top_image.tcl \
	    > $(BUILD)/tr_top/image.log 2>&1

# The feed points in the sign-off configuration must be those that the grid step wrote for this die.
tr_top-bumps: $(call stamp,tr_top,floorplan)
	sed -n '/^sources\.V[DS][DS] = \[$$/,/^\]$$/p' signoff/tr_top.toml | diff -q - $(TOP_REPORTS)/bumps.toml

# Shift-mode hold, which the functional flow cannot see across hclk and clk_smp, is mended on the routed top. The
# result is the flow's variant eco, whose database, GDS, DEF and netlist are the top's hand-off.
TOP_ECO := $(BUILD)/tr_top/orfs/results/asap7/tr_top/eco
KEY.tr_top.eco := $(call key,,$(KEY.tr_top.finish) eco)

.PHONY: tr_top-eco tr_top-clocks tr_top-layout-picture tr_top-signoff
tr_top-eco: $(call stamp,tr_top,eco)

$(call stamp,tr_top,eco): | $(call stamp,tr_top,finish)
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	$(call orfs,tr_top,RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/top_eco.tcl run)
	$(call orfs,tr_top,FLOW_VARIANT=eco do-6_report do-gds)
	ODB=$(TOP_ECO)/6_final.odb DEF=$(BUILD)/tr_top/tr_top.final.def NETLIST=$(BUILD)/tr_top/tr_top.final.v \
	    $(call pnr_script,flow/scripts/export_layout.tcl,$(BUILD)/tr_top/export_eco.log)
	$(call mark,tr_top,eco)

# The floorplan check on the top's hand-off layout, spare cells and revision ties included.
.PHONY: tr_top-check-eco
tr_top-check-eco: $(call stamp,tr_top,eco)
	ODB=$(TOP_ECO)/6_final.odb LEVEL=tr_top STAGE=routed CONFIG=flow/tr_top/config.mk \
	    LIBS="$(call kit_libs,SS)" $(call pnr_script,flow/check_floorplan.tcl,$(BUILD)/tr_top/check_eco.log)
	@grep "^spare\|^revision\|^FAIL\|CHECK" $(BUILD)/tr_top/check_eco.log

# Clock latencies of the routed top and its lanes, by the lanes' slow view, skew across the hierarchy, the
# threshold mix and the channels between lanes, held to the specification's targets.
TOP_TARGETS := SMP_INSERTION_PS=600 DIVIDED_INSERTION_PS=710 DOMAIN_SKEW_PS=100 SLVT_MAX_PCT=32 CHANNEL_MAX_UM=12

tr_top-clocks: $(call stamp,tr_top,eco) tr_lane-clocks
	ODB=$(TOP_ECO)/6_final.odb SPEF=$(TOP_ECO)/6_final.spef SDC=constraints/tr_top.func.sdc \
	    LIBS="$(call kit_libs,SS) $(MACRO_LIBS.tr_top) $(LANE_VIEWS)/tr_lane_SS.lib" \
	    LANE_LIB=$(LANE_VIEWS)/tr_lane_SS.lib LANE_CLOCK_REPORT=$(BUILD)/tr_lane/clock_report.log $(TOP_TARGETS) \
	    $(call pnr_script,flow/scripts/top_clock_report.tcl,$(BUILD)/tr_top/clock_report.log)
	@grep "^FIGURE\|^FAIL\|^CLOCK REPORT" $(BUILD)/tr_top/clock_report.log

# A small picture of the routed top.
tr_top-layout-picture: $(call stamp,tr_top,eco)
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_LEFS="$(TOP_IMAGE_LEFS)" TOP_IMAGE_DEF=$(BUILD)/tr_top/tr_top.final.def \
	    TOP_IMAGE=$(BUILD)/tr_top/tr_top.routed.png TOP_IMAGE_WIDTH=1200 openroad -gui -exit -no_splash \
	    flow/scripts/top_image.tcl > $(BUILD)/tr_top/routed_image.log 2>&1

# The top's own figures first, then the whole sign-off run.
tr_top-signoff: tr_top-clocks
	signoff run signoff/tr_top.toml

# PICTURES
# The committed layout pictures, one colour a unit and one for the spare cells, drawn from the routed levels. The
# viewer has eight highlight colours, so the lane's clock unit (13 cells) is left grey.
LANE_UNITS := u_farrow. u_buffer. u_window. u_detector. u_rotator. u_loop. u_context.
TOP_UNITS := u_lane u_samples. u_bins. u_scheduler. u_ahb. u_clocks.

.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS)" DEF=$(BUILD)/tr_lane/tr_lane.final.def IMAGE=doc/images/tr_lane.png \
	    IMAGE_WIDTH=300 UNITS="$(LANE_UNITS)" openroad -gui -exit -no_splash flow/scripts/unit_picture.tcl \
	    > $(BUILD)/tr_lane/unit_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_IMAGE_LEFS)" DEF=$(BUILD)/tr_top/tr_top.final.def IMAGE=doc/images/tr_top.png \
	    IMAGE_WIDTH=700 UNITS="$(TOP_UNITS)" openroad -gui -exit -no_splash flow/scripts/unit_picture.tcl \
	    > $(BUILD)/tr_top/unit_picture.log 2>&1

# The integration notes' table of spare groups and revision ties, from the routed levels.
.PHONY: spare-table
spare-table: $(call stamp,tr_lane,finish) $(call stamp,tr_top,eco)
	python3 flow/scripts/spare_table.py --level tr_lane=$(BUILD)/tr_lane/tr_lane.final.def \
	    --level tr_top=$(BUILD)/tr_top/tr_top.final.def > doc/spare_groups.rst

# HAND-OFF VIEWS
# Both levels for chip integration, from the routed databases that sign-off judged: GDS, abstract, timing views,
# netlist, parasitics and the constraints of both modes, then a read-back of each level's set. Like the project
# checks, the rules read what the flow and sign-off have left and fail on a missing file instead of rebuilding a
# level. HANDOFF_ROOT puts the views elsewhere, for instance beside a kept copy of a build given as BUILD.
HANDOFF_ROOT := $(BUILD)
HANDOFF.tr_lane := $(HANDOFF_ROOT)/tr_lane/handoff
HANDOFF.tr_top := $(HANDOFF_ROOT)/tr_top/handoff
HANDOFF_CORNERS := SS TT FF
# The read-back times sign-off's parasitics with the router's timer, sign-off with its own. They agreed within
# 1.3 ps on run r17's layouts, so a difference of more than 5 ps means that a view does not belong to its layout.
HANDOFF_TOLERANCE_PS := 5
KIT_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
HANDOFF_SCRIPTS := flow/scripts/export_layout.tcl flow/scripts/write_views.tcl flow/scripts/handoff_gds.py \
    flow/scripts/readback_views.tcl flow/scripts/readback_rule.py

# What the read-back links each level against, by corner.
HANDOFF_LEFS.tr_lane := $(KIT_LEFS)
HANDOFF_LEFS.tr_top := $(KIT_LEFS) $(SRAM_LEFS) $(HANDOFF.tr_lane)/tr_lane.lef
HANDOFF_LIBS.tr_lane = $(call kit_libs,$(1))
HANDOFF_LIBS.tr_top = $(call kit_libs,$(1)) $(MACRO_LIBS.tr_top) $(HANDOFF.tr_lane)/tr_lane_$(1).lib

# $(call handoff_gds,LEVEL,GDS,MERGE,BLOCKS,ABSTRACTS): the level's GDS, merged again where MERGE is 1, and checked
handoff_gds = klayout -b -r flow/scripts/handoff_gds.py -rd gds=$(2) -rd out=$(HANDOFF.$(1))/$(1).gds -rd top=$(1) \
    -rd kit="$(KIT_GDS)" -rd merge=$(3) -rd blocks="$(4)" -rd abstracts="$(5)" > $(HANDOFF.$(1))/logs/gds.log 2>&1 \
    || { tail -25 $(HANDOFF.$(1))/logs/gds.log; exit 1; }

# $(call handoff_layout,LEVEL,ODB): the netlist without physical cells, the parasitics and both modes' constraints.
# The parasitics are sign-off's own extraction. The router's read setup at SS 12.6 ps apart from sign-off's on the
# top of run r17. The kit's extraction rules have one model, so the three corners get the same file.
define handoff_layout
ODB=$(2) NETLIST=$(HANDOFF.$(1))/$(1).v \
    $(call pnr_script,flow/scripts/export_layout.tcl,$(HANDOFF.$(1))/logs/netlist.log)
$(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD)/signoff/$(1)/parasitics/SS.spef $(HANDOFF.$(1))/$(1)_$(corner).spef &&) true
cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF.$(1))
endef

# $(call readback,LEVEL): a fresh session a corner links the netlist against the views, reads both modes with the
# parasitics and compares the worst slack with the level's sign-off run. A row readback-LEVEL in signoff/pending
# excuses a slack difference only where it names its corner, mode, check, side and size, as in "SS shift hold
# 15.8 ps below sign-off", and up to that size; any other fault fails, and so does an excuse that no fault needs.
define readback
$(foreach corner,$(HANDOFF_CORNERS),\
    LEVEL=$(1) CORNER=$(corner) LEFS="$(HANDOFF_LEFS.$(1))" LIBS="$(call HANDOFF_LIBS.$(1),$(corner))" \
    NETLIST=$(HANDOFF.$(1))/$(1).v VIEW_LEF=$(HANDOFF.$(1))/$(1).lef VIEW_LIB=$(HANDOFF.$(1))/$(1)_$(corner).lib \
    SPEF=$(HANDOFF.$(1))/$(1)_$(corner).spef \
    MODES="func $(HANDOFF.$(1))/$(1).func.sdc shift $(HANDOFF.$(1))/$(1).shift.sdc" \
    SIGNOFF_REPORT=$(BUILD)/signoff/$(1)/report.json TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
    REPORT=$(HANDOFF.$(1))/logs/readback_$(corner).rpt \
    $(call pnr_script,flow/scripts/readback_views.tcl,$(HANDOFF.$(1))/logs/readback_$(corner).log) &&) true
cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF.$(1))/logs/readback_$(corner).rpt) > $(HANDOFF.$(1))/logs/readback.rpt
@grep "^READ-BACK\|^FAULT\|^func\|^shift" $(HANDOFF.$(1))/logs/readback.rpt
@python3 flow/scripts/readback_rule.py $(HANDOFF.$(1))/logs/readback.rpt signoff/pending $(1) $(HANDOFF_CORNERS)
mv $(HANDOFF.$(1))/logs/readback.rpt $(HANDOFF.$(1))/readback.rpt
endef

# The read-back rule on written reports: each of these must fail, and a fault that the row covers stays open.
READBACK_CASES := tests/cases/readback
READBACK_FAULTS := uncovered:pending larger:pending opposite:pending other:pending stale:pending missing:pending \
    covered:pending_extra

.PHONY: readback-rule-faults
readback-rule-faults:
	@status=0; \
	$(foreach fault,$(READBACK_FAULTS),\
	    verdict=`python3 flow/scripts/readback_rule.py $(READBACK_CASES)/$(word 1,$(subst :, ,$(fault))).rpt \
	        $(READBACK_CASES)/$(word 2,$(subst :, ,$(fault))) tr_top $(HANDOFF_CORNERS) | head -1`; \
	    case "$$verdict" in ("READ-BACK FAIL tr_top"*) echo "$(fault): caught: $$verdict";; \
	        (*) echo "$(fault): not caught: $$verdict"; status=1;; esac;) \
	verdict=`python3 flow/scripts/readback_rule.py $(READBACK_CASES)/covered.rpt $(READBACK_CASES)/pending tr_top \
	    $(HANDOFF_CORNERS)` || status=1; \
	case "$$verdict" in "READ-BACK OPEN tr_top"*) echo "covered:pending: open";; \
	    *) echo "covered:pending: $$verdict"; status=1;; esac; \
	exit $$status

.PHONY: views tr_lane-handoff tr_top-handoff
views: tr_lane-handoff tr_top-handoff
tr_lane-handoff: $(HANDOFF.tr_lane)/readback.rpt
tr_top-handoff: $(HANDOFF.tr_top)/readback.rpt

# The lane's abstract and timing views are those that the top was laid out and signed off with.
$(HANDOFF.tr_lane)/readback.rpt: $(RESULTS.tr_lane)/6_final.odb $(RESULTS.tr_lane)/6_final.gds \
    $(LANE_VIEWS)/tr_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/tr_lane_$(corner).lib) \
    constraints/tr_lane.func.sdc constraints/tr_lane.shift.sdc $(BUILD)/signoff/tr_lane/report.json \
    $(BUILD)/signoff/tr_lane/parasitics/SS.spef $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF.tr_lane)
	mkdir -p $(HANDOFF.tr_lane)/logs
	$(call handoff_gds,tr_lane,$(RESULTS.tr_lane)/6_final.gds,0,,)
	cp $(LANE_VIEWS)/tr_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/tr_lane_$(corner).lib) \
	    $(HANDOFF.tr_lane)
	$(call handoff_layout,tr_lane,$(RESULTS.tr_lane)/6_final.odb)
	$(call readback,tr_lane)

# The top's GDS is merged again, since the flow's stream holds the kit cells and vias that the lane shares with
# it twice over. The SRAMs are abstracts in the kit and stay empty cells. Each corner's timing view is written
# in a session of its own, from constraints without the driving cells.
$(HANDOFF.tr_top)/readback.rpt: $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.gds $(HANDOFF.tr_lane)/readback.rpt \
    constraints/tr_top.func.sdc constraints/tr_top.shift.sdc $(BUILD)/signoff/tr_top/report.json \
    $(BUILD)/signoff/tr_top/parasitics/SS.spef $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF.tr_top)
	mkdir -p $(HANDOFF.tr_top)/logs
	$(call handoff_gds,tr_top,$(TOP_ECO)/6_final.gds,1,tr_lane=$(HANDOFF.tr_lane)/tr_lane.gds,$(SRAMS))
	$(call handoff_layout,tr_top,$(TOP_ECO)/6_final.odb)
	grep -v "^set_driving_cell" constraints/tr_top.func.sdc > $(HANDOFF.tr_top)/logs/tr_top.views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
	    ODB=$(TOP_ECO)/6_final.odb SPEF=$(HANDOFF.tr_top)/tr_top_$(corner).spef \
	    SDC=$(HANDOFF.tr_top)/logs/tr_top.views.sdc LIBS="$(call HANDOFF_LIBS.tr_top,$(corner))" CORNER=$(corner) \
	    OUT=$(HANDOFF.tr_top) \
	    $(call pnr_script,flow/scripts/write_views.tcl,$(HANDOFF.tr_top)/logs/views_$(corner).log) &&) true
	$(call readback,tr_top)

# SIGN-OFF
# From the committed files: both levels to GDS, each level's sign-off run with its record, then the project's own
# checks and the hand-off views. The lane's run goes on while the top is laid out, and the top's run reads the
# lane's. Every check runs even where an earlier one failed, and the target fails if any did.
OWN_CHECKS := tr_lane-check-routed tr_top-check-eco spare-fault tr_lane-equiv tr_top-equiv tr_lane-clocks tr_top-clocks \
    four-state scan-shift-tr_lane scan-shift-tr_top flat-timing outline-drop hold-census readback-rule-faults views

.PHONY: signoff signoff-tr_lane signoff-tr_top
signoff:
	status=0; $(MAKE) -k -j2 signoff-tr_top || status=1; $(MAKE) -k $(OWN_CHECKS) || status=1; exit $$status

signoff-tr_lane: $(call stamp,tr_lane,views)
	signoff run signoff/tr_lane.toml -j $(SIGNOFF_JOBS) --record

signoff-tr_top: $(call stamp,tr_top,eco) signoff-tr_lane tr_top-bumps
	signoff run signoff/tr_top.toml -j $(SIGNOFF_JOBS) --record

# PROJECT CHECKS
# The checks that the sign-off command does not run. They read what the flow and sign-off have left in build/,
# and fail on a missing file instead of rebuilding a level.
CHECKS_DIR ?= $(BUILD)/checks

.PHONY: four-state scan-shift-tr_lane scan-shift-tr_top flat-timing outline-drop

# Both levels from an unknown start through a power-on reset and a restart, with the kit's clock selects.
four-state:
	sim/four_state/run.sh tr_lane $(CHECKS_DIR)/four_state \
	    '$(call cell_sim,four_state_lane_tb,$(CHECKS_DIR)/four_state/tr_lane.f)'
	sim/four_state/run.sh tr_top $(CHECKS_DIR)/four_state \
	    '$(call cell_sim,four_state_top_tb,$(CHECKS_DIR)/four_state/tr_top.f)'

# Every chain of the routed netlist, else of the placed one. The top links the lane's own netlist.
scan_netlist = $(firstword $(wildcard $(BUILD)/$(1)/$(1).final.v) $(BUILD)/$(1)/$(1).placed.v)

scan-shift-tr_lane:
	sim/scan/run.sh tr_lane $(CHECKS_DIR)/scan/tr_lane \
	    '$(call cell_sim,scan_lane_tb,$(CHECKS_DIR)/scan/tr_lane/shift.f)' $(call scan_netlist,tr_lane)

scan-shift-tr_top:
	sim/scan/run.sh tr_top $(CHECKS_DIR)/scan/tr_top '$(call cell_sim,scan_top_tb,$(CHECKS_DIR)/scan/tr_top/shift.f)' \
	    $(call scan_netlist,tr_top) $(call scan_netlist,tr_lane)

# Both levels as sign-off leaves them, one corner a session. Until the top has a sign-off run of its own, the
# flow's routed top stands in with its one extraction, and before routing its placed top, with wires estimated
# from the placement.
FLAT := $(CHECKS_DIR)/flat_timing
FLAT_CORNERS := SS FF
FLAT_MODES := func constraints/tr_top.func.sdc shift constraints/tr_top.shift.sdc
FLAT_LANE := $(BUILD)/signoff/tr_lane
FLAT_TOP_SIGNOFF := $(wildcard $(BUILD)/signoff/tr_top/layout/final.v)
FLAT_TOP_ROUTED := $(wildcard $(BUILD)/tr_top/tr_top.final.v)
flat_top = $(if $(FLAT_TOP_SIGNOFF),TOP_STAGE=routed TOP_NETLIST=$(FLAT_TOP_SIGNOFF) \
    TOP_SPEF=$(BUILD)/signoff/tr_top/parasitics/$(1).spef,$(if $(FLAT_TOP_ROUTED),TOP_STAGE=routed \
    TOP_NETLIST=$(FLAT_TOP_ROUTED) TOP_SPEF=$(RESULTS.tr_top)/6_final.spef,TOP_STAGE=placed \
    TOP_NETLIST=$(BUILD)/tr_top/tr_top.placed.v TOP_SPEF=$(FLAT)/tr_top.placed.spef))

flat-timing:
	rm -rf $(FLAT)
	mkdir -p $(FLAT)
ifeq ($(FLAT_TOP_SIGNOFF)$(FLAT_TOP_ROUTED),)
	LIBS="$(call kit_libs,SS) $(MACRO_LIBS.tr_top)" TOP_ODB=$(RESULTS.tr_top)/3_place.odb \
	    TOP_SPEF=$(FLAT)/tr_top.placed.spef $(call pnr_script,flow/scripts/flat_timing.tcl,$(FLAT)/estimate.log)
endif
	$(foreach corner,$(FLAT_CORNERS),\
	    LIBS="$(call kit_libs,$(corner)) $(MACRO_LIBS.tr_top)" CORNER=$(corner) MODES="$(FLAT_MODES)" \
	    LANE_NETLIST=$(FLAT_LANE)/layout/final.v LANE_SPEF=$(FLAT_LANE)/parasitics/$(corner).spef \
	    $(call flat_top,$(corner)) REPORT=$(FLAT)/$(corner).rpt \
	    $(call pnr_script,flow/scripts/flat_timing.tcl,$(FLAT)/$(corner).log) &&) true
	cat $(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(corner).rpt) > $(FLAT)/flat_timing.rpt
	@sed -n "/^SUMMARY/,/^FLAT TIMING [A-Z]*[: ]/p" $(FLAT)/flat_timing.rpt
	@! grep -q "^FLAT TIMING \(FAIL\|OPEN\)" $(FLAT)/flat_timing.rpt

# The top's outline against 3.5:1 and the static drop of both levels added per rail, from the routed top and
# both sign-off reports.
outline-drop:
	sim/check_outline_drop.py $(BUILD)/tr_top/tr_top.final.def $(BUILD)/signoff/tr_lane/report.json \
	    $(BUILD)/signoff/tr_top/report.json

# The top's global routes against the router's extraction of the same nets, per layer and per kind of net, the
# lanes' input paths at FF broken into their parts, and the least negative hold margin at global route that
# repairs no path which the routed top meets.
GRT_CORRELATION := $(CHECKS_DIR)/grt_correlation

.PHONY: grt-correlation
grt-correlation:
	mkdir -p $(GRT_CORRELATION)
	LIBS="$(call kit_libs,FF) $(MACRO_LIBS.tr_top) $(LANE_VIEWS)/tr_lane_FF.lib" GRT_ODB=$(RESULTS.tr_top)/5_1_grt.odb \
	    ROUTED_SPEF=$(RESULTS.tr_top)/6_final.spef SDC=constraints/tr_top.func.sdc \
	    LAYER_PARASITICS_FILE=flow/scripts/set_rc.tcl OUT_DIR=$(GRT_CORRELATION) \
	    $(call pnr_script,flow/scripts/grt_correlation.tcl,$(GRT_CORRELATION)/timing.log)
	OUT_DIR=$(GRT_CORRELATION) ROUTED_DEF=$(RESULTS.tr_top)/6_final.def python3 flow/scripts/grt_correlation.py \
	    > $(GRT_CORRELATION)/grt_correlation.txt; status=$$?; cat $(GRT_CORRELATION)/grt_correlation.txt; exit $$status

# Hold buffers of each level by stage and by the endpoint of their chains, and the level's power by group from its
# sign-off run, with a bound on the final count. The top's last stage is the ECO's database, which sign-off reads.
HOLD_CENSUS := $(CHECKS_DIR)/hold_census
HOLD_LIMIT.tr_lane := 842
HOLD_LIMIT.tr_top := 4000
HOLD_STAGES.tr_lane := tree-repair=$(RESULTS.tr_lane)/4_cts.odb global-route=$(RESULTS.tr_lane)/5_1_grt.odb \
    route=$(RESULTS.tr_lane)/6_final.odb
HOLD_STAGES.tr_top := tree-repair=$(RESULTS.tr_top)/4_cts.odb global-route=$(RESULTS.tr_top)/5_1_grt.odb \
    route=$(RESULTS.tr_top)/6_final.odb ECO=$(TOP_ECO)/6_final.odb
census_label = $(word 1,$(subst =, ,$(1)))
census_dump = $(HOLD_CENSUS)/$(2).$(call census_label,$(1))

# $(call hold_census,LEVEL): one session a database, then the tables and the bound
define hold_census
mkdir -p $(HOLD_CENSUS)
$(foreach stage,$(HOLD_STAGES.$(1)),\
    ODB=$(word 2,$(subst =, ,$(stage))) LIBS="$(call kit_libs,TT)" OUT=$(call census_dump,$(stage),$(1)).tsv \
    $(call pnr_script,flow/scripts/hold_census.tcl,$(call census_dump,$(stage),$(1)).log) &&) true
python3 flow/scripts/hold_census.py --level $(1) --power $(BUILD)/signoff/$(1)/power/instances.tsv \
    --netlist $(BUILD)/synth/$(1)/$(1).v --liberty $(call kit_libs,TT) --max-hold $(HOLD_LIMIT.$(1)) \
    --pending signoff/pending \
    $(foreach stage,$(HOLD_STAGES.$(1)),--stage $(call census_label,$(stage))=$(call census_dump,$(stage),$(1)).tsv) \
    > $(HOLD_CENSUS)/$(1).txt; status=$$?; cat $(HOLD_CENSUS)/$(1).txt; exit $$status
endef

.PHONY: hold-census $(foreach level,$(LEVELS),hold-census-$(level))
hold-census: $(foreach level,$(LEVELS),hold-census-$(level))

$(foreach level,$(LEVELS),hold-census-$(level)): hold-census-%:
	$(call hold_census,$*)

include flow/base_layers.mk

include flow/metal_eco.mk
