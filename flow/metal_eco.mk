# METAL-ONLY ECO
# Like the project checks, these rules read what the flow has left and fail on a missing file, so that an ECO
# never rebuilds the layout that it starts from.
ECO_CHANGES ?=
ECO_PATCHES ?=
METAL_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/metal
METAL_DIR = $(BUILD)/$(1)/metal

# The layout that each level hands off. The top's ECO variant keeps its constraints as 6_1_fill.sdc.
METAL_INPUT.tr_lane = $(RESULTS.tr_lane)/6_final
METAL_INPUT.tr_top = $(TOP_ECO)/6_final
METAL_SDC.tr_lane = $(RESULTS.tr_lane)/6_final.sdc
METAL_SDC.tr_top = $(TOP_ECO)/6_1_fill.sdc
METAL_INPUT_DEF.tr_lane = $(BUILD)/tr_lane/tr_lane.final.def
METAL_INPUT_DEF.tr_top = $(BUILD)/tr_top/tr_top.final.def

# $(call metal_need,LEVEL,FILES): fails on the first file missing
metal_need = for file in $(2); do test -s $$file || { echo "METAL ECO FAIL $(1): no $$file"; exit 1; }; done

.PHONY: tr_lane-metal-eco tr_top-metal-eco
tr_lane-metal-eco tr_top-metal-eco: %-metal-eco:
	@test -n "$(ECO_CHANGES)" || { echo "METAL ECO FAIL $*: ECO_CHANGES names no change list"; exit 1; }
	@$(call metal_need,$*,$(abspath $(ECO_CHANGES)) $(addprefix $(METAL_INPUT.$*).,odb spef gds) $(METAL_SDC.$*) \
	    $(METAL_INPUT_DEF.$*))
	$(if $(value base_layers),,@echo "METAL ECO FAIL $*: the base-layer check is not included"; exit 1)
	rm -rf $(call METAL_RESULTS,$*) $(call METAL_DIR,$*) $(BUILD)/$*/orfs/logs/asap7/$*/metal \
	    $(BUILD)/$*/orfs/reports/asap7/$*/metal
	mkdir -p $(call METAL_DIR,$*)

	METAL_ECO_INPUT=$(METAL_INPUT.$*).odb METAL_ECO_SDC=$(METAL_SDC.$*) METAL_ECO_CHANGES="$(abspath $(ECO_CHANGES))" \
	    $(call orfs,$*,FLOW_VARIANT=metal RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/metal_eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_metal_eco run) > $(call METAL_DIR,$*)/eco.log 2>&1 || \
	    { grep "^\[ERROR" $(call METAL_DIR,$*)/eco.log; echo "METAL ECO FAIL $*: the stage stopped"; exit 1; }
	@grep "BIND\|CONNECT\|REVISION\|revision:\|SLACK\|NETS\|THROUGH\|unchanged" $(call METAL_DIR,$*)/eco.log
	@test -s $(call METAL_RESULTS,$*)/6_1_fill.odb || { echo "METAL ECO FAIL $*: the stage wrote no layout"; exit 1; }

	$(call orfs,$*,FLOW_VARIANT=metal do-6_report do-gds) > $(call METAL_DIR,$*)/finish.log 2>&1 || \
	    { tail -20 $(call METAL_DIR,$*)/finish.log; exit 1; }
	@$(call metal_need,$*,$(addprefix $(call METAL_RESULTS,$*)/6_final.,odb gds spef v))
	ODB=$(call METAL_RESULTS,$*)/6_final.odb DEF=$(call METAL_DIR,$*)/$*.metal.def \
	    NETLIST=$(call METAL_DIR,$*)/$*.metal.v \
	    $(call pnr_script,flow/scripts/export_layout.tcl,$(call METAL_DIR,$*)/export.log)

	@$(call base_layers,$*.metal,$(METAL_INPUT_DEF.$*),$(METAL_INPUT.$*).gds,$(call METAL_DIR,$*)/$*.metal.def,\
	    $(call METAL_RESULTS,$*)/6_final.gds,$(call METAL_DIR,$*)/base_layers.rpt)

# The routed check on the variant, which reads the revision back from the tie pairs and takes the spares that
# the change list has bound.
.PHONY: tr_lane-metal-check tr_top-metal-check
tr_lane-metal-check tr_top-metal-check: %-metal-check:
	@$(call metal_need,$*,$(call METAL_RESULTS,$*)/6_final.odb)
	ODB=$(call METAL_RESULTS,$*)/6_final.odb LEVEL=$* STAGE=routed CONFIG=flow/$*/config.mk ALLOW_BOUND_SPARES=1 \
	    LIBS="$(call kit_libs,SS)" $(call pnr_script,flow/check_floorplan.tcl,$(call METAL_DIR,$*)/check_routed.log)
	@grep "^FAIL\|^revision\|^spare cells bound\|^FLOORPLAN" $(call METAL_DIR,$*)/check_routed.log

# The variant's netlist against a copy of the RTL with the patches of ECO_PATCHES applied, in the same job as the
# level's equivalence check. The copy is synthesized first for its stages alone. The stages of the frozen RTL name
# the reference's registers as they were before the patch, and with them the patched lane's proof ended undecided
# after 578 s, where the copy's own took 20 s.
METAL_EQUIV = $(call METAL_DIR,$(1))/equiv
metal_rtl = $(addprefix $(call METAL_EQUIV,$(1))/,$(2))

.PHONY: tr_lane-metal-equiv tr_top-metal-equiv
tr_lane-metal-equiv tr_top-metal-equiv: %-metal-equiv:
	@$(call metal_need,$*,$(call METAL_RESULTS,$*)/6_final.odb $(abspath $(ECO_PATCHES)))
	rm -rf $(call METAL_EQUIV,$*)
	mkdir -p $(call METAL_EQUIV,$*)/ref $(call METAL_EQUIV,$*)/net
	cp -r rtl $(call METAL_EQUIV,$*)/rtl
	$(foreach patch,$(ECO_PATCHES),patch -p1 -d $(call METAL_EQUIV,$*) < $(patch) &&) true

	$(call synthesize,$*,$(call METAL_EQUIV,$*)/synth,$(call metal_rtl,$*,$(RTL.$*)),constraints/$*.func.sdc,\
	    $(call kit_libs,SS) $(MACRO_LIBS.$*),$(BLACKBOXES.$*))
	mv $(call METAL_EQUIV,$*)/synth/stages $(call METAL_EQUIV,$*)/stages
	$(call reference,$*,$(call METAL_EQUIV,$*)/ref/ref.v,$(call metal_rtl,$*,$(REF_RTL.$*)),\
	    $(call kit_libs,SS) $(MACRO_LIBS.$*),$(BLACKBOXES.$*),scan_out)
	ODB=$(call METAL_RESULTS,$*)/6_final.odb NETLIST=$(call METAL_EQUIV,$*)/net/net.v $(EQUIV_WIRING.$*) \
	    $(call pnr_script,flow/equiv_netlist.tcl,$(call METAL_EQUIV,$*)/export.log)
	$(call equivalence,$(call METAL_EQUIV,$*),$*,$(call kit_libs,SS) $(MACRO_LIBS.$*),clk_smp,\
	    scan_en=0 scan_mode=0)
