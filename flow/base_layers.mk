# BASE LAYERS
# A metal-only ECO must leave every instance and every layer below M1 as the layout it starts from has them.
BASE_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyp
BASE_LAYERS_DIR ?= $(CHECKS_DIR)/base_layers
BASE_LAYERS_THREADS ?= 4
# The hand-off GDS of each level, relative to a build folder, from the main make file's result folders.
BASE_GDS.tr_lane := $(patsubst $(BUILD)/%,%,$(RESULTS.tr_lane))/6_final.gds
BASE_GDS.tr_top := $(patsubst $(BUILD)/%,%,$(TOP_ECO))/6_final.gds

# $(call base_def,BUILD_ROOT,LEVEL) and $(call base_gds,BUILD_ROOT,LEVEL): a level's final layout in a build
base_def = $(1)/$(2)/$(2).final.def
base_gds = $(1)/$(BASE_GDS.$(2))

# $(call base_layers,LABEL,DEF_BEFORE,GDS_BEFORE,DEF_AFTER,GDS_AFTER,REPORT): one shell command, true only on a pass
base_layers = { $(PYTHON_EXE) flow/base_layers.py --label $(1) --layer-map $(BASE_LAYER_MAP) \
    --threads $(BASE_LAYERS_THREADS) --before $(2) $(3) --after $(4) $(5) > $(6) 2>&1; result=$$?; \
    grep "^INSTANCES [PF]\|^GDS LAYERS [PF]\|^ERROR\|^BASE LAYERS [PF]" $(6); test $$result -eq 0; }

# The build given as BASE_REFERENCE holds the layouts before the change, BUILD those after it.
.PHONY: tr_lane-base-layers tr_top-base-layers
tr_lane-base-layers tr_top-base-layers: %-base-layers:
	@test -n "$(BASE_REFERENCE)" || { echo "BASE LAYERS FAIL $*: BASE_REFERENCE names no build"; exit 1; }
	mkdir -p $(BASE_LAYERS_DIR)
	@$(call base_layers,$*,$(call base_def,$(BASE_REFERENCE),$*),$(call base_gds,$(BASE_REFERENCE),$*),\
	    $(call base_def,$(BUILD),$*),$(call base_gds,$(BUILD),$*),$(BASE_LAYERS_DIR)/$*.rpt)

# FAULTY COPIES
# The check must fail on a copy with one cell moved and on one with a master of another threshold flavour, and
# pass on a copy with metal added on M1 and M2 alone. A copy on which the check could not run counts as missed.
BASE_FAULTS_LEVEL ?= tr_lane
BASE_FAULTS_DIR = $(BASE_LAYERS_DIR)/faults.$(BASE_FAULTS_LEVEL)
BASE_FAULTS := moved swapped
base_faults_check = $(call base_layers,$(BASE_FAULTS_LEVEL).$(1),$(call base_def,$(BUILD),$(BASE_FAULTS_LEVEL)),\
    $(call base_gds,$(BUILD),$(BASE_FAULTS_LEVEL)),$(BASE_FAULTS_DIR)/$(1)/$(BASE_FAULTS_LEVEL).final.def,\
    $(BASE_FAULTS_DIR)/$(1)/$(notdir $(BASE_GDS.$(BASE_FAULTS_LEVEL))),$(BASE_FAULTS_DIR)/$(1).rpt)

.PHONY: base-layers-faults
base-layers-faults:
	rm -rf $(BASE_FAULTS_DIR)
	mkdir -p $(BASE_FAULTS_DIR)
	$(PYTHON_EXE) tests/base_layer_faults.py --def $(call base_def,$(BUILD),$(BASE_FAULTS_LEVEL)) \
	    --gds $(call base_gds,$(BUILD),$(BASE_FAULTS_LEVEL)) --kit-gds $(KIT_GDS) --out $(BASE_FAULTS_DIR)
	@status=0; \
	$(foreach fault,$(BASE_FAULTS),\
	    if $(call base_faults_check,$(fault)); then \
	        echo "FAULT $(fault): the check passed it"; status=1; \
	    else \
	        parts=`sed -n 's/^BASE LAYERS FAIL [^:]*: \(.*\) differ .*/\1/p' $(BASE_FAULTS_DIR)/$(fault).rpt`; \
	        if [ -z "$$parts" ]; then echo "FAULT $(fault): the check could not run"; status=1; \
	        else echo "FAULT $(fault): caught by $$parts"; fi; \
	    fi;) \
	if $(call base_faults_check,metal); then echo "METAL: passed"; \
	else echo "METAL: the check failed a copy that differs in metal alone"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "BASE LAYER FAULTS FAIL $(BASE_FAULTS_LEVEL)"; exit 1; fi; \
	echo "BASE LAYER FAULTS PASS $(BASE_FAULTS_LEVEL): every faulty copy failed, the metal copy passed"
