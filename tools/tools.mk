# ==========================================================================
# tools.mk
# Tool commands for synthesis, layout, simulation, equivalence
# ==========================================================================

SYN := gatesyn
PNR := laypnr
SIM := poppy
EQ  := eqcheck

# Part of every stamp, so that a change of tool or its settings redoes the
# stages that it runs
TOOL_VERSIONS := $(shell $(SYN) --version 2>/dev/null; $(PNR) --version 2>/dev/null | head -1; $(SIM) --version 2>/dev/null; $(EQ) --version 2>/dev/null)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_EFFORT ?= high

# $(call syn_run,FILE_LIST,SDC,NETLIST,REPORT_DIR)
define syn_run
AME_RTL_LIST=$(1) AME_SDC=$(2) AME_NETLIST=$(3) AME_SYNTH_DIR=$(4) AME_LIBS="$(SYNTH_LIBS)" \
AME_PLATFORM_DIR=$(PLATFORM_DIR) AME_THREADS=$(THREADS) AME_SYNTH_EFFORT=$(SYNTH_EFFORT) \
$(SYN) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# $(call pnr_run,SCRIPT,LOG,MORE_ENVIRONMENT)
define pnr_run
AME_BUILD=$(FLOW_DIR) AME_THREADS=$(THREADS) AME_NETLIST=$(FLOW_DIR)/1_synth.v AME_SDC=$(FUNC_SDC) $(3) \
$(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# Simulator command for the project's own check scripts, which fill in the
# file list and the bench's top
export AME_SIM := $(SIM) sim -f {files} --top {top} --threads 1

# $(call sim_run,LIST_OPTION FILE_LIST,TOP,SEED,LOG); the simulator exits 1
# on $error or a failed assertion
define sim_run
$(SIM) sim $(1) --top $(2) --seed $(3) --threads 1 > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with the inputs one below.
EQ_DIR     = $(realpath $(FLOW_DIR))/eq
EQ_LIBS    = $(SYNTH_LIBS) $(foreach flavour,SLVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
EQ_WALL_S ?= 3600

# scan_out is driven by the chains only, so it leaves the reference and each
# netlist copy, and scan_en is held at 0.
strip_scan_out = perl -0pe 's/\bscan_out\s*,\s*// or s/,\s*scan_out\b//; s/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/'

# $(call eq_job,NAME,GOLDEN_FILES,CANDIDATE_FILES,HINTS,GOLDEN_X)
define eq_job
printf '%s\n' \
    "input_paths:" "  - [$(2)]" "  - [$(3)]" \
    "verilog_design1_top: 'ame'" "verilog_design2_top: 'ame'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
    "mode: replace" "golden_x: $(5)" "coarse_cells: true" \
    "clock: ['clk', 'ring_clk']" "control_rule: off" "constants: {scan_en: 0}" \
    $(if $(4),"hints: ['$(4)']") "threads: $(THREADS)" "budget_wall_s: $(EQ_WALL_S)" \
    "report_json: '$(1).json'" > $(EQ_DIR)/$(1).yaml
cd $(EQ_DIR) && $(EQ) --config $(1).yaml > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }
endef

# $(call eq_run,SYNTH_NETLIST,LAYOUT_NETLIST,FILE_LIST): the RTL against the
# synthesized netlist, with the synthesis stages as hints, then the
# synthesized netlist against the layout's. Where the reference holds x
# (reads past the end of an array, say), an x of the RTL may take any value.
define eq_run
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
$(SYN) ref --top ame $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
    --blackbox fakeram_256x128 --blackbox fakeram7_256x32 --remove-port scan_out \
    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $$(grep -v '^\s*\(#\|//\|$$\)' $(3)) \
    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
$(strip_scan_out) $(1) > $(EQ_DIR)/in/synth.v
$(strip_scan_out) $(2) > $(EQ_DIR)/in/layout.v
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings \
    && echo dont_care > $(EQ_DIR)/golden_x || echo free > $(EQ_DIR)/golden_x
$(call eq_job,rtl,'in/ref.v'$(comma) 'in/ref.v.boxes','in/synth.v'$(comma) 'in/ref.v.boxes',in/stages,$$(cat $(EQ_DIR)/golden_x))
$(call eq_job,layout,'in/synth.v'$(comma) 'in/ref.v.boxes','in/layout.v'$(comma) 'in/ref.v.boxes',,free)
endef
