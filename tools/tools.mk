# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_EFFORT ?= medium

# $(call synthesize,LEVEL,OUT_DIR,FILES,SDC,LIBS,BLACKBOXES)
define synthesize
mkdir -p $(2)
SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
    SYNTH_LIBS="$(5)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(6)" \
    $(SYNTH_EXE) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# PLACE AND ROUTE
PNR_EXE := $(shell command -v laypnr)

# The flow's make runs every step with this executable.
FLOW_TOOLS := OPENROAD_EXE=$(PNR_EXE)

# Options of the router's own that the layout scripts pass to hold repair. By default its hold repair also pads
# ends that already meet the margin: on release 1.0's routed top that took 6,696 buffers for 461 ends that
# missed it, where this option took 455.
export HOLD_REPAIR_ARGS := -hold_missed_only

# $(call pnr_script,SCRIPT,LOG): one session of the router on a script of OpenROAD commands
pnr_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# EQUIVALENCE
EQUIV_EXE := eqcheck
EQUIV_WALL_S ?= 1200

# $(call reference,LEVEL,OUT_FILE,FILES,LIBS,BLACKBOXES,REMOVED_PORTS)
reference = $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
    $(foreach port,$(6),--remove-port $(port)) --findings $(2).findings -o $(2) $(3)

# $(call equivalence,DIR,LEVEL,LIBS,CLOCKS,CONSTANTS): DIR holds ref/ref.v, net/net.v and stages/; CONSTANTS as PORT=VALUE
define equivalence
printf '%s\n' \
    "input_paths:" \
    "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
    "  - ['net/net.v', 'ref/ref.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "control_rule: off" \
    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))]" \
    "constants: {$(subst @,$(space),$(subst $(space),$(comma)$(space),$(strip $(foreach c,$(5),$(subst =,:@,$(c))))))}" \
    "hints: ['stages']" \
    "report_json: report.json" \
    "budget_wall_s: $(EQUIV_WALL_S)" \
    "threads: $(THREADS)" > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# SIMULATION
SIM_EXE := poppy

# $(call cell_sim,TOP,FILE_LIST): a testbench in four states from an unknown start, kit cells without timing; the
# four-state runs and the scan shift runs
cell_sim = $(SIM_EXE) sim --threads 4 -nospecify --top $(1) -f $(2)
