# ==========================================================================
# Makefile
# Build, verification and sign-off targets of ame
# ==========================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS      := 8
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
VIEWS_DIR    := $(BUILD)/views
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_FLOW     := $(ECO_DIR)/flow
SPARE_DIR    := $(BUILD)/spare
SPARE_SRC    := $(SPARE_DIR)/src
SPARE_FLOW   := $(SPARE_DIR)/flow
SPARE_PATTERN := ^spare_
R14_DIR      := $(BUILD)/r14
R14_SRC      := $(R14_DIR)/src
R14_SYNTH    := $(R14_DIR)/synth
R14_FLOW     := $(R14_DIR)/flow
R15_DIR      := $(BUILD)/r15
R15_SRC      := $(R15_DIR)/src
R15_SYNTH    := $(R15_DIR)/synth
R15_FLOW     := $(R15_DIR)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
PYTHON       := python3

FUNC_SDC     := constraints/ame_func.sdc
SHIFT_SDC    := constraints/ame_shift.sdc
SDC_FILES    := $(sort $(wildcard constraints/*.sdc))

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# --------------------------------------------------------------------------
# Sources and libraries
# --------------------------------------------------------------------------

RTL_LIST  := rtl/files.f
RTL_FILES := $(shell grep -v '^\s*\(\#\|//\|$$\)' $(RTL_LIST) 2>/dev/null)

MACROS    := fakeram_256x128 fakeram7_256x32

# Slow corner for synthesis: LVT first, so that it sets the units and gives
# the flops, then SLVT and RVT logic, and the SRAM views last
lib_set    = $(foreach group,INVBUF_$(1)_$(2)_nldm_220122.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
                 AO_$(1)_$(2)_nldm_211120.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
              $(foreach flavour,LVT SLVT RVT,$(call lib_set,$(flavour),$(1))) \
              $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(call corner_libs,SS)

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Its stamp holds
# the sha256 of every input and its settings, and is rewritten only when
# they differ, so the stage's own date check sees content alone.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(sort $(2)) | sed 's|  $(CURDIR)/|  |'; printf '%s\n' $(3); } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# flow/N_* belongs to stage N; other flow scripts are shared by every stage.
# The commands that run the tools count by their text, not by the file
# that holds them.
FLOW_SHARED  = $(filter-out $(wildcard flow/[0-9]_* flow/[0-9][0-9]_*),$(wildcard flow/*.tcl flow/*.py))
stage_files  = $(wildcard flow/$(1)_*.tcl flow/$(1)_*.py) $(FLOW_SHARED) $(SDC_FILES)
recipe_sum   = $(shell printf '%s' '$(value $(1))' | sha256sum | cut -c1-16)
STAGE_SETTINGS = THREADS=$(THREADS) "$(TOOL_VERSIONS)" pnr_run=$(call recipe_sum,pnr_run)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v $(SYNTH_DIR)/slvt.txt

$(SYNTH_DIR)/1_synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no sources in $(RTL_LIST)"; exit 1; }
	$(call stamp,$@,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES),\
	    THREADS=$(THREADS) "$(TOOL_VERSIONS)" syn_run=$(call recipe_sum,syn_run) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) $(notdir $(SYNTH_LIBS)))

$(FLOW_DIR)/1_synth.v: $(SYNTH_DIR)/1_synth.stamp
	@mkdir -p $(FLOW_DIR) $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call syn_run,$(RTL_LIST),$(FUNC_SDC),$@,$(SYNTH_DIR))
	@cat $(SYNTH_DIR)/units.txt

$(SYNTH_DIR)/slvt.txt: $(FLOW_DIR)/1_synth.v scripts/check_slvt.py
	$(PYTHON) scripts/check_slvt.py $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

# $(eval $(call layout_stage,STAGE,NUMBER,PREVIOUS_TARGET[,OUTPUT])); the
# stage writes OUTPUT.odb and OUTPUT.def, named as the stage unless given.
# The last stage also writes the netlist, the parasitics and the GDS.
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(3) FORCE
	$$(call stamp,$$@,$(3) $$(call stage_files,$(2)),$$(STAGE_SETTINGS))

$(FLOW_DIR)/$(or $(4),$(1)).odb: $(FLOW_DIR)/$(1).stamp
	$$(call pnr_run,flow/$(1).tcl,$(FLOW_DIR)/$(1).log)
	@test -s $(FLOW_DIR)/$(or $(4),$(1)).odb && test -s $(FLOW_DIR)/$(or $(4),$(1)).def
endef

$(eval $(call layout_stage,2_floorplan,2,$(FLOW_DIR)/1_synth.v))
$(eval $(call layout_stage,3_place,3,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_cts,4,$(FLOW_DIR)/3_place.odb))
$(eval $(call layout_stage,5_route,5,$(FLOW_DIR)/4_cts.odb))
$(eval $(call layout_stage,6_eco,6,$(FLOW_DIR)/5_route.odb))
$(eval $(call layout_stage,6_finish,6,$(FLOW_DIR)/6_eco.odb,6_final))

.PHONY: floorplan place cts route eco finish
floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
eco:       $(FLOW_DIR)/6_eco.odb
finish:    $(FLOW_DIR)/6_final.odb

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

CORNERS := SS TT FF

# The views describe release 1.5, the crossing ECO's layout of the section
# below
VIEW_FINAL = $(R15_FLOW)/11_final

MODES   := func shift

.PHONY: views
views: $(VIEWS_DIR)/ame.gds $(VIEWS_DIR)/ame.lef $(VIEWS_DIR)/ame.v $(VIEWS_DIR)/ame.spef \
       $(foreach corner,$(CORNERS),$(VIEWS_DIR)/ame_$(corner).lib) \
       $(foreach mode,$(MODES),$(VIEWS_DIR)/ame_$(mode).sdc) $(VIEWS_DIR)/sdc_check.txt \
       $(VIEWS_DIR)/port_budgets.txt $(VIEWS_DIR)/ame_spares.csv

$(VIEWS_DIR)/ame.gds: $(VIEW_FINAL).odb
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_FINAL).gds $@

$(VIEWS_DIR)/ame.spef: $(VIEW_FINAL).odb
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_FINAL).spef $@

# Spare cells by instance, master, place and cluster, and each cell's reach
# to the nearest cluster
SPARE_REACH := $(shell sed -n 's/^set spare_reach *//p' flow/9_settings.tcl)
SPARE_COUNT := 165

# $(call spare_table,LAYOUT,CSV)
define spare_table
@mkdir -p $(dir $(2))
$(PYTHON) scripts/spare_table.py $(1).def --exclusions $(SPARE_FLOW)/reports/9_spares.txt \
    --max-distance $(SPARE_REACH) --cells-max $(SPARE_COUNT) --csv $(2).new | tee $(dir $(2))spares.txt
@mv $(2).new $(2)
endef

$(VIEWS_DIR)/ame_spares.csv: $(VIEW_FINAL).odb scripts/spare_table.py
	$(call spare_table,$(VIEW_FINAL),$@)

# Release 1.3's and release 1.4's own tables, for their checks
$(SPARE_FLOW)/ame_spares.csv: $(SPARE_FLOW)/9_final.odb scripts/spare_table.py
	$(call spare_table,$(SPARE_FLOW)/9_final,$@)

$(R14_FLOW)/ame_spares.csv: $(R14_FLOW)/10_final.odb scripts/spare_table.py
	$(call spare_table,$(R14_FLOW)/10_final,$@)

# Each mode's SDC in one file that reads alone, with the register that the
# port budgets count from written in. Each corner is timed in its own
# session first, then a session with every corner picks the register and
# writes the file.
define handoff_sdc
$(VIEWS_DIR)/arrival_$(1)_%.txt: $(VIEW_FINAL).odb $(VIEWS_DIR)/ame.spef $(SDC_FILES) \
                                 flow/7_sdc.tcl flow/settings.tcl
	$$(call pnr_run,flow/7_sdc.tcl,$(VIEWS_DIR)/sdc_$(1)_$$*.log,AME_VIEWS=$(VIEWS_DIR) AME_MODE=$(1) AME_CORNERS=$$* AME_DB=$(VIEW_FINAL).odb)

$(VIEWS_DIR)/ame_$(1).sdc: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/arrival_$(1)_$(corner).txt)
	$$(call pnr_run,flow/7_sdc.tcl,$(VIEWS_DIR)/sdc_$(1).log,AME_VIEWS=$(VIEWS_DIR) AME_MODE=$(1) AME_CORNERS="$(CORNERS)" AME_DB=$(VIEW_FINAL).odb)
	@grep '^sdc: .* written' $(VIEWS_DIR)/sdc_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(mode))))

# Every flavour of one corner and the SRAMs, as flow/settings.tcl reads them
view_libs = $(foreach flavour,RVT LVT SLVT,$(call lib_set,$(flavour),$(1)) \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib) \
            $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Each hand-off SDC is read alone on the final netlist at SS, and its port
# slacks must differ from those of the sign-off SDC by one shift a port
# group, no larger than the two reference registers' difference.
$(VIEWS_DIR)/sdc_check.txt: $(foreach mode,$(MODES),$(VIEWS_DIR)/ame_$(mode).sdc) $(VIEWS_DIR)/ame.v \
                            $(VIEWS_DIR)/ame.spef scripts/check_views_sdc.py scripts/port_slacks.tcl
	$(PYTHON) scripts/check_views_sdc.py --netlist $(VIEWS_DIR)/ame.v --spef $(VIEWS_DIR)/ame.spef \
	    --libs $(call view_libs,SS) --corner SS --work $(VIEWS_DIR)/sdc_check --jobs $(THREADS) \
	    $(foreach mode,$(MODES),--mode $(mode) $(VIEWS_DIR)/ame_$(mode).sdc constraints/ame_$(mode).sdc) \
	    > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The timing models come from the functional SDC without the input driver,
# which would count into every arc of the model
$(VIEWS_DIR)/ame_model.sdc: $(VIEWS_DIR)/ame_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/ame.lef $(VIEWS_DIR)/ame.v &: $(VIEW_FINAL).odb flow/7_views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call pnr_run,flow/7_views.tcl,$(VIEWS_DIR)/layout.log,AME_VIEWS=$(VIEWS_DIR) AME_VIEW=layout AME_DB=$(VIEW_FINAL).odb)

# One session a corner, with the cells of every flavour from the flow's
# settings, not the synthesis list, which holds the LVT flops alone
$(VIEWS_DIR)/ame_%.lib: $(VIEW_FINAL).odb $(VIEWS_DIR)/ame.spef $(VIEWS_DIR)/ame_model.sdc \
                        flow/7_views.tcl flow/settings.tcl
	$(call pnr_run,flow/7_views.tcl,$(VIEWS_DIR)/timing_$*.log,\
	    AME_VIEWS=$(VIEWS_DIR) AME_VIEW=$* AME_SDC=$(VIEWS_DIR)/ame_model.sdc AME_DB=$(VIEW_FINAL).odb)

# Port budgets against the SS and FF models, with the budgets' own driver.
# scan_en is held at 0 in the functional mode, so no model has an arc for it.
driver_lib = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

$(VIEWS_DIR)/port_budgets.txt: $(VIEWS_DIR)/ame_SS.lib $(VIEWS_DIR)/ame_FF.lib scripts/view_budgets.py \
                               signoff/ame.toml signoff/ame.limits.toml
	$(PYTHON) scripts/view_budgets.py --config signoff/ame.toml --sdc $(VIEWS_DIR)/ame_model.sdc \
	    --slow $(VIEWS_DIR)/ame_SS.lib $(VIEWS_DIR)/timing_SS.log $(call driver_lib,SS) \
	    --fast $(VIEWS_DIR)/ame_FF.lib $(VIEWS_DIR)/timing_FF.log $(call driver_lib,FF) \
	    --unmodelled scan_en > $@ || { cat $@; exit 1; }

# --------------------------------------------------------------------------
# Pin table
# --------------------------------------------------------------------------

# The committed table is written only once the layout's pin order agrees
# with the integration notes. RUN names the run that routed the layout.
.PHONY: pins
pins: $(FLOW_DIR)/6_final.def scripts/pin_table.py doc/integration.rst
	$(PYTHON) scripts/pin_table.py $< --notes doc/integration.rst --rst doc/pins.rst $(if $(RUN),--run $(RUN))

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

.PHONY: picture
picture: $(FLOW_DIR)/6_final.png $(FLOW_DIR)/6_final_units.png

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def flow/picture.tcl flow/settings.tcl
	AME_PICTURE_DEF=$< AME_PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture_final.log; exit 1; }

# Placed cells coloured by unit, macros and pins, without wires. RUN names
# the run in the legend.
PICTURE_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_DIR)/6_final_units.png: $(FLOW_DIR)/6_final.def scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py $< --lef $(PICTURE_LEFS) $(if $(RUN),--run $(RUN)) -o $@

# --------------------------------------------------------------------------
# Clock report
# --------------------------------------------------------------------------

CLOCK_REPORTS := $(foreach corner,$(CORNERS),$(FLOW_DIR)/reports/clock_$(corner).rpt)

.PHONY: clock-report
clock-report: $(FLOW_DIR)/reports/clock_groups.txt

# One session a corner, on the final database and its parasitics
$(FLOW_DIR)/reports/clock_%.rpt: $(FLOW_DIR)/6_final.odb flow/7_clock_report.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/7_clock_report.tcl,$(FLOW_DIR)/clock_report_$*.log,\
	    AME_DB=$< AME_SPEF=$(FLOW_DIR)/6_final.spef AME_CORNER=$* AME_CLOCK_REPORT=$@)

$(FLOW_DIR)/reports/clock_groups.txt: $(CLOCK_REPORTS) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(CLOCK_REPORTS) -o $@

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

UNITS := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/unit/*/files.f))))

.PHONY: sim-unit $(addprefix sim-unit-,$(UNITS))
sim-unit: $(addprefix sim-unit-,$(UNITS))

# A unit's generator, if it has one, writes its vectors first, and every
# run of the bench is given their folder. The bench is the *_tb.sv file of
# the unit's folder, run at each top that UNIT_TOPS_unit lists with the
# plusargs of UNIT_ARGS_unit, and the paths of its list count from the
# root or from the list's folder.
unit_list = $(if $(wildcard $(firstword $(shell grep -v '^\s*\(\#\|//\|$$\)' $(1)))),-f,-F) $(1)
unit_top  = $(basename $(notdir $(firstword $(wildcard tests/unit/$(1)/*_tb.sv))))
unit_tops = $(or $(UNIT_TOPS_$(1)),$(call unit_top,$(1)))

# The design builds the search at 12 lanes, the bench's default is 16
UNIT_TOPS_search := ame_search_tb ame_search_tb_12

define unit_run
$(call sim_run,$(call unit_list,tests/unit/$(1)/files.f) +vectors=$(BUILD)/unit_$(1)/vectors $(UNIT_ARGS_$(1)),$(2),1,$(BUILD)/unit_$(1)/$(2).log)
@echo "$(2): $$(tail -1 $(BUILD)/unit_$(1)/$(2).log)"

endef

$(addprefix sim-unit-,$(UNITS)): sim-unit-%:
	@mkdir -p $(BUILD)/unit_$*
	@for generator in $(wildcard tests/unit/$*/gen_*.py); do \
	    $(PYTHON) $$generator $(BUILD)/unit_$*/vectors > $(BUILD)/unit_$*/vectors.log || exit 1; done
	$(foreach top,$(call unit_tops,$*),$(call unit_run,$*,$(top)))

.PHONY: bench
bench:
	$(PYTHON) scripts/check_bench.py --design design.json --build $(FLOW_DIR)/bench --threads $(THREADS)

# The worst-case CTU rate on the cases that give the warp the most work,
# outside the sign-off's list of twelve runs. The rate limit of the
# specification holds for every content, so a figure above it fails.
WORST_CASES := worst stress
RATE_LIMIT  := 8800

.PHONY: bench-worst
bench-worst:
	$(PYTHON) scripts/check_bench.py --design design.json --build $(FLOW_DIR)/bench_worst \
	    --threads $(THREADS) $(foreach case,$(WORST_CASES),--plusargs "+test=worst +case=$(case)") \
	    --figure-max cycles_per_ctu_worst=$(RATE_LIMIT)

# Survivors of the sign-off's mutant check, each killed by a unit bench
.PHONY: mutants-unit
mutants-unit:
	$(PYTHON) scripts/check_mutants.py tests/unit/mutants.toml --build $(BUILD)/mutants --jobs 4

.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q tests/model

# The generator rewrites tests/cases in place; any difference from the
# committed files, or a file that is not committed, fails.
.PHONY: cases
cases:
	$(PYTHON) tests/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases | head; exit 1; }

# --------------------------------------------------------------------------
# Equivalence and checks
# --------------------------------------------------------------------------

# Netlists without tap and fill cells, for the equivalence check and the
# SLVT count
$(FLOW_DIR)/%.cells.v: $(FLOW_DIR)/%.odb flow/7_netlist.tcl
	$(call pnr_run,flow/7_netlist.tcl,$(FLOW_DIR)/$*.cells.log,AME_DB=$< AME_VERILOG=$@)

.PHONY: equiv
equiv: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_place.cells.v
	$(call eq_run,$(FLOW_DIR)/1_synth.v,$(FLOW_DIR)/3_place.cells.v,$(RTL_LIST))

.PHONY: early
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/ame.toml --early $(FLOW_DIR)/3_place.def

.PHONY: ci-flow
ci-flow: synth place early equiv
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/3_place.def --stage placed

# Continuous integration: checks of the sources with coverage and mutants,
# then the flow through global placement, and the same source checks on
# each release's patched copy. Each source sign-off keeps about seven cores
# busy, so they run two at a time.
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-releases
ci: model-test cases sim-unit mutants-unit bench-worst ci-flow fit-bound-check fit-bound \
    fit-assert-check fit-assert-bench ci-releases
ci-releases:
	$(MAKE) -j2 ci-signoff eco-ci spare-ci r14-ci r15-ci
ci-signoff:
	signoff run signoff/ame.toml --only $(CI_CHECKS)

# --------------------------------------------------------------------------
# Release 1.2: functional ECO on release 1.1's routed database
# --------------------------------------------------------------------------

# Release 1.1's sources stay as they are. The patches of eco/ apply to a
# copy, whose cases are generated again from the patched model, and the
# patched RTL's netlist gives the logic that the ECO takes into the
# routed database of release 1.1.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl model tests tb design.json
ECO_INPUTS   = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort)

# ame_search_min is the one module that the patches change
ECO_SCOPE   := u_search.u_min

$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(ECO_PATCHES) scripts/eco_design.py,)

# $(call source_copy,FOLDER,PATCHES): the copy, its cases and design file
define source_copy
rm -rf $(1) && mkdir -p $(1)
cp -r $(ECO_COPIED) $(1)/
@test -n "$(2)" || { echo "no patch for $(1)"; exit 1; }
for patch in $(2); do patch -p1 -s -d $(1) < $$patch || exit 1; done
cd $(1) && $(PYTHON) tests/gen_cases.py > gen_cases.log || { tail -20 gen_cases.log; exit 1; }
sed 's:^\(rtl\|tests\)/:$(1)/\1/:' $(1)/rtl/files.f > $(1)/files.f
$(PYTHON) scripts/eco_design.py $(1)/design.json --root $(1) -o $(1)/design.json.new
mv $(1)/design.json.new $(1)/design.json
endef

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	$(call source_copy,$(ECO_SRC),$(ECO_PATCHES))

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO_SYNTH)/1_synth.stamp: $(ECO_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO_DIR)/src.stamp tools/synth.tcl $(SDC_FILES),\
	    THREADS=$(THREADS) "$(TOOL_VERSIONS)" syn_run=$(call recipe_sum,syn_run) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) $(notdir $(SYNTH_LIBS)))

$(ECO_SYNTH)/1_synth.v: $(ECO_SYNTH)/1_synth.stamp
	@mkdir -p $(ECO_SYNTH)
	rm -rf $(ECO_SYNTH)/stages
	$(call syn_run,$(ECO_SRC)/files.f,$(FUNC_SDC),$@,$(ECO_SYNTH))
	@cat $(ECO_SYNTH)/units.txt

# The registers of the scope whose next state differs, and the new logic
$(ECO_FLOW)/patch.stamp: $(FLOW_DIR)/1_synth.v $(ECO_SYNTH)/1_synth.v FORCE
	$(call stamp,$@,$(FLOW_DIR)/1_synth.v $(ECO_SYNTH)/1_synth.v flow/8_patch.py scripts/netlist.py scripts/liberty.py,\
	    ECO_SCOPE=$(ECO_SCOPE))

$(ECO_FLOW)/patch.txt: $(ECO_FLOW)/patch.stamp
	$(PYTHON) flow/8_patch.py --old $(FLOW_DIR)/1_synth.v --new $(ECO_SYNTH)/1_synth.v \
	    $(foreach scope,$(ECO_SCOPE),--scope $(scope)) --work $(ECO_FLOW)/prove -o $(ECO_FLOW)/patch.json \
	    --netlist-out $(ECO_FLOW)/ame_patched.v

# Patch, placement and routing; repair; fill, extraction and GDS
eco_pnr = $(call pnr_run,$(1),$(2),AME_BUILD=$(ECO_FLOW) AME_ECO_START=$(FLOW_DIR)/6_final.odb AME_ECO_PATCH=$(ECO_FLOW)/patch.txt $(3))

$(ECO_FLOW)/8_patch.stamp: $(ECO_FLOW)/patch.txt $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_FLOW)/patch.txt $(FLOW_DIR)/6_final.def $(call stage_files,8),$(STAGE_SETTINGS))

$(ECO_FLOW)/8_3_route.odb: $(ECO_FLOW)/8_patch.stamp
	$(call eco_pnr,flow/8_patch.tcl,$(ECO_FLOW)/8_patch.log)
	@grep '^eco patch: .* cells added' $(ECO_FLOW)/8_patch.log

$(ECO_FLOW)/8_repair.stamp: $(ECO_FLOW)/8_3_route.odb FORCE
	$(call stamp,$@,$(ECO_FLOW)/8_patch.stamp $(call stage_files,8),$(STAGE_SETTINGS))

$(ECO_FLOW)/8_4_repair.odb: $(ECO_FLOW)/8_repair.stamp
	$(call eco_pnr,flow/8_repair.tcl,$(ECO_FLOW)/8_repair.log)
	@grep '^eco repair' $(ECO_FLOW)/8_repair.log | tail -2

$(ECO_FLOW)/8_final.odb: $(ECO_FLOW)/8_4_repair.odb
	$(call eco_pnr,flow/8_finish.tcl,$(ECO_FLOW)/8_finish.log)
	@test -s $(ECO_FLOW)/8_final.def && test -s $(ECO_FLOW)/8_final.gds

$(ECO_FLOW)/8_final.cells.v: $(ECO_FLOW)/8_final.odb flow/7_netlist.tcl
	$(call eco_pnr,flow/7_netlist.tcl,$(ECO_FLOW)/8_final.cells.log,AME_DB=$< AME_VERILOG=$@)

# The committed list of removed cells of the ECO's frozen table must be the
# one that the patch wrote
ECO_EXCEPT := signoff/ame_eco_frozen.toml

.PHONY: eco eco-except
eco: $(ECO_FLOW)/8_final.odb eco-except
eco-except: $(ECO_FLOW)/8_3_route.odb
	diff $(ECO_FLOW)/frozen_except.toml $(ECO_EXCEPT)

# Model tests and the search unit bench of the patched copy, whose list
# names the copy's RTL from its own folder
.PHONY: eco-model-test eco-sim-unit
define eco_unit_run
$(call sim_run,-F $(ECO_SRC)/tests/unit/search/files.f +vectors=$(ECO_DIR)/unit_search/vectors,$(1),1,$(ECO_DIR)/unit_search/$(1).log)
@echo "$(1): $$(tail -1 $(ECO_DIR)/unit_search/$(1).log)"

endef

eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

eco-sim-unit: eco-src
	@mkdir -p $(ECO_DIR)/unit_search
	$(PYTHON) $(ECO_SRC)/tests/unit/search/gen_search_vectors.py $(ECO_DIR)/unit_search/vectors \
	    > $(ECO_DIR)/unit_search/vectors.log || { cat $(ECO_DIR)/unit_search/vectors.log; exit 1; }
	$(foreach top,$(UNIT_TOPS_search),$(call eco_unit_run,$(top)))

# Design and bench checks of the patched copy, and its worst-case rate
.PHONY: eco-ci eco-bench-worst
eco-ci: eco-model-test eco-sim-unit
	signoff run signoff/ame_eco.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ame_eco_ci

eco-bench-worst: eco-src
	$(PYTHON) scripts/check_bench.py --design $(ECO_SRC)/design.json --build $(ECO_FLOW)/bench_worst \
	    --threads $(THREADS) \
	    $(foreach case,$(WORST_CASES),--plusargs "+test=worst +case=$(case) +case_root=$(ECO_SRC)/tests/cases/") \
	    --figure-max cycles_per_ctu_worst=$(RATE_LIMIT)

# The project's own checks on the patched layout and RTL
ECO_NETLIST := $(ECO_FLOW)/8_final.cells.v

.PHONY: eco-own-checks
eco-own-checks: $(ECO_NETLIST) eco-bench-worst
	$(PYTHON) scripts/check_slvt.py $(ECO_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(ECO_FLOW)/8_final.def --stage placed
	$(PYTHON) scripts/check_rf_read.py $(ECO_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(ECO_NETLIST) --build $(BUILD)/checks/scan_eco
	$(PYTHON) scripts/check_xprop.py --sources $(ECO_SRC)/files.f --build $(BUILD)/checks/xprop_eco_rtl
	$(PYTHON) scripts/check_xprop.py --sources $(ECO_SRC)/files.f --netlist $(ECO_NETLIST) \
	    --build $(BUILD)/checks/xprop_eco_netlist

# --------------------------------------------------------------------------
# Release 1.3: spare cells on release 1.2's routed database
# --------------------------------------------------------------------------

# Fill out, clusters placed in free sites with every released cell held,
# inputs tied, tie nets routed, fill and extraction again. Each step saves
# its database.

# Release 1.2's sources with the patches of eco/release13, which add the
# fit's read-port checker
SPARE_PATCHES := $(sort $(wildcard eco/release13/*.patch))

$(SPARE_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(ECO_PATCHES) $(SPARE_PATCHES) scripts/eco_design.py,)

$(SPARE_SRC)/design.json: $(SPARE_DIR)/src.stamp
	$(call source_copy,$(SPARE_SRC),$(ECO_PATCHES) $(SPARE_PATCHES))

.PHONY: spare-src spare-ci
spare-src: $(SPARE_SRC)/design.json

# Design and bench checks of release 1.3's sources, whose top-level bench
# runs carry the fit's read-port checker
spare-ci: spare-src
	signoff run signoff/ame_spare.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ame_spare_ci

spare_pnr = $(call pnr_run,$(1),$(2),AME_BUILD=$(SPARE_FLOW) AME_SPARE_START=$(ECO_FLOW)/8_final.odb $(3))

$(SPARE_FLOW)/9.stamp: $(ECO_FLOW)/8_final.odb FORCE
	$(call stamp,$@,$(ECO_FLOW)/8_final.def $(call stage_files,9),$(STAGE_SETTINGS))

$(SPARE_FLOW)/9_1_unfill.odb: $(SPARE_FLOW)/9.stamp
	$(call spare_pnr,flow/9_1_unfill.tcl,$(SPARE_FLOW)/9_1_unfill.log)

$(SPARE_FLOW)/9_2_place.odb: $(SPARE_FLOW)/9_1_unfill.odb
	$(call spare_pnr,flow/9_2_place.tcl,$(SPARE_FLOW)/9_2_place.log)
	@grep '^spare place:' $(SPARE_FLOW)/9_2_place.log

$(SPARE_FLOW)/9_3_tie.odb: $(SPARE_FLOW)/9_2_place.odb
	$(call spare_pnr,flow/9_3_tie.tcl,$(SPARE_FLOW)/9_3_tie.log)

$(SPARE_FLOW)/9_4_route.odb: $(SPARE_FLOW)/9_3_tie.odb
	$(call spare_pnr,flow/9_4_route.tcl,$(SPARE_FLOW)/9_4_route.log)

$(SPARE_FLOW)/9_final.odb: $(SPARE_FLOW)/9_4_route.odb
	$(call spare_pnr,flow/9_5_finish.tcl,$(SPARE_FLOW)/9_5_finish.log)
	@test -s $(SPARE_FLOW)/9_final.def && test -s $(SPARE_FLOW)/9_final.gds

$(SPARE_FLOW)/9_final.cells.v: $(SPARE_FLOW)/9_final.odb flow/7_netlist.tcl
	$(call spare_pnr,flow/7_netlist.tcl,$(SPARE_FLOW)/9_final.cells.log,AME_DB=$< AME_VERILOG=$@)

.PHONY: spares
spares: $(SPARE_FLOW)/9_final.odb

# Room, cell use and register slack of release 1.2 for the spare plan
.PHONY: spare-budget
spare-budget: $(ECO_FLOW)/8_final.odb scripts/spare_budget.tcl
	@mkdir -p $(SPARE_DIR)
	$(call pnr_run,scripts/spare_budget.tcl,$(SPARE_DIR)/spare_budget.log,\
	    AME_DB=$(ECO_FLOW)/8_final.odb AME_SPEF=$(ECO_FLOW)/8_final.spef AME_SPARE_BUDGET=$(SPARE_DIR)/spare_budget.txt)
	@cat $(SPARE_DIR)/spare_budget.txt

# Placed cells by unit with the spares in a colour of their own, each
# drawn 1 um larger so that it shows. RUN names the run in the legend.
.PHONY: spare-picture
spare-picture: $(SPARE_FLOW)/9_final.odb scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py $(SPARE_FLOW)/9_final.def --lef $(PICTURE_LEFS) $(if $(RUN),--run $(RUN)) \
	    --changed '$(SPARE_PATTERN)' --changed-label 'spare cells' --grow 1.0 -o $(SPARE_FLOW)/9_final_units.png

# Worst register endpoints within 10 um of each cluster, on release 1.2's
# layout and on release 1.3's, each with the flow's own parasitics
# $(call spare_paths,DATABASE,OUTPUT)
spare_paths = $(call pnr_run,scripts/spare_paths.tcl,$(2).log,AME_DB=$(1).odb AME_SPEF=$(1).spef \
    AME_SPARE_TABLE=$(SPARE_FLOW)/ame_spares.csv AME_SPARE_RADIUS=10 AME_SPARE_PATHS=$(2).txt)

.PHONY: spare-paths
spare-paths: $(SPARE_FLOW)/ame_spares.csv scripts/spare_paths.tcl
	$(call spare_paths,$(ECO_FLOW)/8_final,$(SPARE_DIR)/spare_paths_12)
	$(call spare_paths,$(SPARE_FLOW)/9_final,$(SPARE_DIR)/spare_paths_13)
	paste -d' ' $(SPARE_DIR)/spare_paths_12.txt $(SPARE_DIR)/spare_paths_13.txt | column -t

# The project's own checks on the spare layout and release 1.3's sources.
# The spare flops stay off the chains with their clock pins tied.
SPARE_NETLIST  := $(SPARE_FLOW)/9_final.cells.v

.PHONY: spare-own-checks
spare-own-checks: $(SPARE_NETLIST) spare-src $(SPARE_FLOW)/ame_spares.csv
	$(PYTHON) scripts/check_slvt.py $(SPARE_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(SPARE_FLOW)/9_final.def --stage placed --spares '$(SPARE_PATTERN)'
	$(PYTHON) scripts/check_rf_read.py $(SPARE_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SPARE_NETLIST) --build $(BUILD)/checks/scan_spare --spares '$(SPARE_PATTERN)'
	$(PYTHON) scripts/check_xprop.py --sources $(SPARE_SRC)/files.f --build $(BUILD)/checks/xprop_spare_rtl
	$(PYTHON) scripts/check_xprop.py --sources $(SPARE_SRC)/files.f --netlist $(SPARE_NETLIST) \
	    --build $(BUILD)/checks/xprop_spare_netlist

# --------------------------------------------------------------------------
# Release 1.4: the warped check's fallback on release 1.3's routed database
# --------------------------------------------------------------------------

# Release 1.3's sources with the patches of eco/release14, which add the
# fallback of the subblock vectors to the model, the walker and the tests
R14_PATCHES := $(sort $(wildcard eco/release14/*.patch))
R14_SCOPE   := u_warp.u_vector

# Planned area of the ECO (um2), net of the cells that it removes
R14_ECO_AREA := 150

$(R14_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(ECO_PATCHES) $(SPARE_PATCHES) $(R14_PATCHES) scripts/eco_design.py,)

$(R14_SRC)/design.json: $(R14_DIR)/src.stamp
	$(call source_copy,$(R14_SRC),$(ECO_PATCHES) $(SPARE_PATCHES) $(R14_PATCHES))

.PHONY: r14-src
r14-src: $(R14_SRC)/design.json

$(R14_SYNTH)/1_synth.stamp: $(R14_SRC)/design.json FORCE
	$(call stamp,$@,$(R14_DIR)/src.stamp tools/synth.tcl $(SDC_FILES),\
	    THREADS=$(THREADS) "$(TOOL_VERSIONS)" syn_run=$(call recipe_sum,syn_run) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) $(notdir $(SYNTH_LIBS)))

$(R14_SYNTH)/1_synth.v: $(R14_SYNTH)/1_synth.stamp
	@mkdir -p $(R14_SYNTH)
	rm -rf $(R14_SYNTH)/stages
	$(call syn_run,$(R14_SRC)/files.f,$(FUNC_SDC),$@,$(R14_SYNTH))
	@cat $(R14_SYNTH)/units.txt

# The walker's registers whose next state differs, against the netlist that
# release 1.2's ECO gives, which release 1.3's layout carries
$(R14_FLOW)/patch.stamp: $(ECO_FLOW)/patch.txt $(R14_SYNTH)/1_synth.v FORCE
	$(call stamp,$@,$(ECO_FLOW)/ame_patched.v $(R14_SYNTH)/1_synth.v flow/8_patch.py scripts/netlist.py scripts/liberty.py,\
	    R14_SCOPE=$(R14_SCOPE))

$(R14_FLOW)/patch.txt: $(R14_FLOW)/patch.stamp
	$(PYTHON) flow/8_patch.py --old $(ECO_FLOW)/ame_patched.v --new $(R14_SYNTH)/1_synth.v \
	    $(foreach scope,$(R14_SCOPE),--scope $(scope)) --work $(R14_FLOW)/prove -o $(R14_FLOW)/patch.json \
	    --netlist-out $(R14_FLOW)/ame_patched.v

# Patch and dead cells, fill out, placement, routing, repair, and fill,
# extraction and GDS, each step with its own database
r14_pnr = $(call pnr_run,$(1),$(2),AME_BUILD=$(R14_FLOW) AME_R14_START=$(SPARE_FLOW)/9_final.odb \
    AME_ECO_PATCH=$(R14_FLOW)/patch.txt $(3))

$(R14_FLOW)/10.stamp: $(R14_FLOW)/patch.txt $(SPARE_FLOW)/9_final.odb FORCE
	$(call stamp,$@,$(R14_FLOW)/patch.txt $(SPARE_FLOW)/9_final.def $(call stage_files,10),$(STAGE_SETTINGS))

$(R14_FLOW)/10_1_patch.odb: $(R14_FLOW)/10.stamp
	$(call r14_pnr,flow/10_1_patch.tcl,$(R14_FLOW)/10_1_patch.log)
	@grep '^eco patch: .* cells added' $(R14_FLOW)/10_1_patch.log

$(R14_FLOW)/10_2_unfill.odb: $(R14_FLOW)/10_1_patch.odb
	$(call r14_pnr,flow/10_2_unfill.tcl,$(R14_FLOW)/10_2_unfill.log)

$(R14_FLOW)/10_3_place.odb: $(R14_FLOW)/10_2_unfill.odb
	$(call r14_pnr,flow/10_3_place.tcl,$(R14_FLOW)/10_3_place.log)
	@grep '^eco place:' $(R14_FLOW)/10_3_place.log

$(R14_FLOW)/10_4_route.odb: $(R14_FLOW)/10_3_place.odb
	$(call r14_pnr,flow/10_4_route.tcl,$(R14_FLOW)/10_4_route.log)
	@grep '^eco route:' $(R14_FLOW)/10_4_route.log

$(R14_FLOW)/10_5_repair.odb: $(R14_FLOW)/10_4_route.odb
	$(call r14_pnr,flow/10_5_repair.tcl,$(R14_FLOW)/10_5_repair.log)
	@grep '^eco repair' $(R14_FLOW)/10_5_repair.log | tail -2

$(R14_FLOW)/10_final.odb: $(R14_FLOW)/10_5_repair.odb
	$(call r14_pnr,flow/10_6_finish.tcl,$(R14_FLOW)/10_6_finish.log)
	@test -s $(R14_FLOW)/10_final.def && test -s $(R14_FLOW)/10_final.gds

$(R14_FLOW)/10_final.cells.v: $(R14_FLOW)/10_final.odb flow/7_netlist.tcl
	$(call r14_pnr,flow/7_netlist.tcl,$(R14_FLOW)/10_final.cells.log,AME_DB=$< AME_VERILOG=$@)

# The committed list of removed cells of the frozen table must be the one
# that the patch wrote
R14_EXCEPT := signoff/ame_fallback_frozen.toml

.PHONY: fallback fallback-except
fallback: $(R14_FLOW)/10_final.odb fallback-except
fallback-except: $(R14_FLOW)/10_1_patch.odb
	diff $(R14_FLOW)/frozen_except.toml $(R14_EXCEPT)

# Model tests, the warp unit bench of the patched copy, and the new tests
# run on release 1.3's walker, where each must fail
.PHONY: r14-model-test r14-sim-unit r14-fails-on-13 r14-mutants-unit r14-ci r14-bench-worst
r14-model-test: r14-src
	cd $(R14_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

r14-sim-unit: r14-src
	@mkdir -p $(R14_DIR)/unit_warp
	$(PYTHON) $(R14_SRC)/tests/unit/warp/gen_warp_cases.py $(R14_DIR)/unit_warp/vectors \
	    > $(R14_DIR)/unit_warp/vectors.log || { cat $(R14_DIR)/unit_warp/vectors.log; exit 1; }
	$(call sim_run,-F $(R14_SRC)/tests/unit/warp/files.f +vectors=$(R14_DIR)/unit_warp/vectors,ame_warp_tb,1,$(R14_DIR)/unit_warp/ame_warp_tb.log)
	@echo "ame_warp_tb: $$(tail -1 $(R14_DIR)/unit_warp/ame_warp_tb.log)"

# The fallback cases of the warp unit bench and the top-level bench, run on
# release 1.3's RTL, must fail there on a wrong result
r14-fails-on-13: r14-src spare-src
	$(PYTHON) $(R14_SRC)/tests/fails_on_rtl.py --rtl $(SPARE_SRC)/files.f --rtl-root . \
	    --build $(R14_DIR)/fails_on_13 unit:fallback top:directed:fallback top:worst:fallback

# The sign-off's surviving mutants of release 1.4's sources, each killed by
# a unit bench of the copy
r14-mutants-unit: r14-src
	$(PYTHON) scripts/check_mutants.py $(R14_SRC)/tests/unit/mutants.toml --root $(R14_SRC) \
	    --build $(R14_DIR)/mutants --jobs 4

r14-ci: r14-model-test r14-sim-unit r14-mutants-unit r14-fails-on-13
	signoff run signoff/ame_fallback.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ame_fallback_ci

r14-bench-worst: r14-src
	$(PYTHON) scripts/check_bench.py --design $(R14_SRC)/design.json --build $(R14_FLOW)/bench_worst \
	    --threads $(THREADS) \
	    $(foreach case,$(WORST_CASES),--plusargs "+test=worst +case=$(case) +case_root=$(R14_SRC)/tests/cases/") \
	    --figure-max cycles_per_ctu_worst=$(RATE_LIMIT)

# Placed cells by unit with the ECO's cells in a colour of their own, each
# drawn 1 um larger so that it shows. RUN names the run in the legend.
.PHONY: fallback-picture
fallback-picture: $(R14_FLOW)/10_final.odb scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py $(R14_FLOW)/10_final.def --lef $(PICTURE_LEFS) $(if $(RUN),--run $(RUN)) \
	    --changed-list $(R14_FLOW)/reports/10_changed_cells.txt --changed-label 'fallback ECO cells' \
	    --spares '$(SPARE_PATTERN)' --grow 1.0 \
	    -o $(R14_FLOW)/10_final_units.png

# Worst paths through the ECO's cells at each corner, with the flow's own
# parasitics
.PHONY: fallback-paths
fallback-paths: $(R14_FLOW)/10_final.odb scripts/eco_paths.tcl
	$(call r14_pnr,scripts/eco_paths.tcl,$(R14_FLOW)/eco_paths.log,AME_DB=$(R14_FLOW)/10_final.odb \
	    AME_SPEF=$(R14_FLOW)/10_final.spef AME_REPORT=$(R14_FLOW)/reports/10_eco_paths.txt \
	    AME_ECO_LIST=$(R14_FLOW)/reports/10_changed_cells.txt)
	@cat $(R14_FLOW)/reports/10_eco_paths.txt

# The project's own checks on the patched layout and release 1.4's sources.
# The floorplan check's utilization band belongs to the frozen RTL, so the
# patched layout is held to its top plus the ECO's planned area.
R14_NETLIST := $(R14_FLOW)/10_final.cells.v

.PHONY: r14-own-checks
r14-own-checks: $(R14_NETLIST) r14-src r14-bench-worst $(R14_FLOW)/ame_spares.csv
	$(PYTHON) scripts/check_slvt.py $(R14_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(R14_FLOW)/10_final.def --stage placed --spares '$(SPARE_PATTERN)' \
	    --eco-area $(R14_ECO_AREA)
	$(PYTHON) scripts/check_rf_read.py $(R14_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(R14_NETLIST) --build $(BUILD)/checks/scan_r14 --spares '$(SPARE_PATTERN)'
	$(PYTHON) scripts/check_xprop.py --sources $(R14_SRC)/files.f --build $(BUILD)/checks/xprop_r14_rtl
	$(PYTHON) scripts/check_xprop.py --sources $(R14_SRC)/files.f --netlist $(R14_NETLIST) \
	    --build $(BUILD)/checks/xprop_r14_netlist

# --------------------------------------------------------------------------
# Release 1.5: the configuration crossing's reset on release 1.4's routed
# database
# --------------------------------------------------------------------------

# Release 1.4's sources with the patches of eco/release15, which let the
# clk side of the configuration crossing acknowledge requests while in
# reset, and add the tests of writes made during a clk reset
R15_PATCHES := $(sort $(wildcard eco/release15/*.patch))
R15_SCOPE   := u_cfg

# Tests of writes made around a clk reset, each of which must fail on
# release 1.4's RTL
R15_FAILS := top:reset_write:crossing top:reset_transfer:crossing top:powerup_write:crossing \
             top:powerup_idle:crossing

$(R15_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(ECO_PATCHES) $(SPARE_PATCHES) $(R14_PATCHES) $(R15_PATCHES) scripts/eco_design.py,)

$(R15_SRC)/design.json: $(R15_DIR)/src.stamp
	$(call source_copy,$(R15_SRC),$(ECO_PATCHES) $(SPARE_PATCHES) $(R14_PATCHES) $(R15_PATCHES))

.PHONY: r15-src
r15-src: $(R15_SRC)/design.json

$(R15_SYNTH)/1_synth.stamp: $(R15_SRC)/design.json FORCE
	$(call stamp,$@,$(R15_DIR)/src.stamp tools/synth.tcl $(SDC_FILES),\
	    THREADS=$(THREADS) "$(TOOL_VERSIONS)" syn_run=$(call recipe_sum,syn_run) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) $(notdir $(SYNTH_LIBS)))

$(R15_SYNTH)/1_synth.v: $(R15_SYNTH)/1_synth.stamp
	@mkdir -p $(R15_SYNTH)
	rm -rf $(R15_SYNTH)/stages
	$(call syn_run,$(R15_SRC)/files.f,$(FUNC_SDC),$@,$(R15_SYNTH))
	@cat $(R15_SYNTH)/units.txt

# The crossing's registers whose next state differs, against the netlist
# that release 1.4's ECO gives, which its layout carries. The registers that
# lose their reset take their released names first.
$(R15_FLOW)/patch.stamp: $(R14_FLOW)/patch.txt $(R15_SYNTH)/1_synth.v FORCE
	$(call stamp,$@,$(R14_FLOW)/ame_patched.v $(R15_SYNTH)/1_synth.v flow/8_patch.py flow/11_registers.py \
	    scripts/netlist.py scripts/liberty.py,R15_SCOPE=$(R15_SCOPE))

$(R15_FLOW)/patch.txt: $(R15_FLOW)/patch.stamp
	@mkdir -p $(R15_FLOW)
	$(PYTHON) flow/11_registers.py --old $(R14_FLOW)/ame_patched.v --new $(R15_SYNTH)/1_synth.v \
	    $(foreach scope,$(R15_SCOPE),--scope $(scope)) -o $(R15_FLOW)/1_synth_named.v
	$(PYTHON) flow/8_patch.py --old $(R14_FLOW)/ame_patched.v --new $(R15_FLOW)/1_synth_named.v \
	    $(foreach scope,$(R15_SCOPE),--scope $(scope)) --work $(R15_FLOW)/prove -o $(R15_FLOW)/patch.json \
	    --netlist-out $(R15_FLOW)/ame_patched.v

# Patch and dead cells, fill out, placement, routing, repair, and fill,
# extraction and GDS, each step with its own database
r15_pnr = $(call pnr_run,$(1),$(2),AME_BUILD=$(R15_FLOW) AME_R15_START=$(R14_FLOW)/10_final.odb \
    AME_ECO_PATCH=$(R15_FLOW)/patch.txt $(3))

$(R15_FLOW)/11.stamp: $(R15_FLOW)/patch.txt $(R14_FLOW)/10_final.odb FORCE
	$(call stamp,$@,$(R15_FLOW)/patch.txt $(R14_FLOW)/10_final.def $(call stage_files,11),$(STAGE_SETTINGS))

$(R15_FLOW)/11_1_patch.odb: $(R15_FLOW)/11.stamp
	$(call r15_pnr,flow/11_1_patch.tcl,$(R15_FLOW)/11_1_patch.log)
	@grep '^eco patch: .* cells added' $(R15_FLOW)/11_1_patch.log

$(R15_FLOW)/11_2_unfill.odb: $(R15_FLOW)/11_1_patch.odb
	$(call r15_pnr,flow/11_2_unfill.tcl,$(R15_FLOW)/11_2_unfill.log)

$(R15_FLOW)/11_3_place.odb: $(R15_FLOW)/11_2_unfill.odb
	$(call r15_pnr,flow/11_3_place.tcl,$(R15_FLOW)/11_3_place.log)
	@grep '^eco place:' $(R15_FLOW)/11_3_place.log

$(R15_FLOW)/11_4_route.odb: $(R15_FLOW)/11_3_place.odb
	$(call r15_pnr,flow/11_4_route.tcl,$(R15_FLOW)/11_4_route.log)
	@grep '^eco route:' $(R15_FLOW)/11_4_route.log

$(R15_FLOW)/11_5_repair.odb: $(R15_FLOW)/11_4_route.odb
	$(call r15_pnr,flow/11_5_repair.tcl,$(R15_FLOW)/11_5_repair.log)
	@grep '^eco repair' $(R15_FLOW)/11_5_repair.log | tail -2

$(R15_FLOW)/11_final.odb: $(R15_FLOW)/11_5_repair.odb
	$(call r15_pnr,flow/11_6_finish.tcl,$(R15_FLOW)/11_6_finish.log)
	@test -s $(R15_FLOW)/11_final.def && test -s $(R15_FLOW)/11_final.gds

$(R15_FLOW)/11_final.cells.v: $(R15_FLOW)/11_final.odb flow/7_netlist.tcl
	$(call r15_pnr,flow/7_netlist.tcl,$(R15_FLOW)/11_final.cells.log,AME_DB=$< AME_VERILOG=$@)

# The committed list of removed cells of the frozen table must be the one
# that the patch wrote
R15_EXCEPT := signoff/ame_crossing_frozen.toml

.PHONY: crossing crossing-except
crossing: $(R15_FLOW)/11_final.odb crossing-except
crossing-except: $(R15_FLOW)/11_1_patch.odb
	diff $(R15_FLOW)/frozen_except.toml $(R15_EXCEPT)

# Model tests of the copy, the new top-level tests on release 1.4's RTL,
# where each must fail, and the sign-off's surviving mutants of the copy,
# each killed by a unit bench
.PHONY: r15-model-test r15-fails-on-14 r15-mutants-unit r15-ci r15-bench-worst
r15-model-test: r15-src
	cd $(R15_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

r15-fails-on-14: r15-src r14-src
	$(PYTHON) $(R15_SRC)/tests/fails_on_rtl.py --rtl $(R14_SRC)/files.f --rtl-root . \
	    --build $(R15_DIR)/fails_on_14 $(R15_FAILS)

r15-mutants-unit: r15-src
	$(PYTHON) scripts/check_mutants.py $(R15_SRC)/tests/unit/mutants.toml --root $(R15_SRC) \
	    --build $(R15_DIR)/mutants --jobs 4

r15-ci: r15-model-test r15-fails-on-14 r15-mutants-unit
	signoff run signoff/ame_crossing.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ame_crossing_ci

r15-bench-worst: r15-src
	$(PYTHON) scripts/check_bench.py --design $(R15_SRC)/design.json --build $(R15_FLOW)/bench_worst \
	    --threads $(THREADS) \
	    $(foreach case,$(WORST_CASES),--plusargs "+test=worst +case=$(case) +case_root=$(R15_SRC)/tests/cases/") \
	    --figure-max cycles_per_ctu_worst=$(RATE_LIMIT)

# Placed cells by unit with the ECO's cells in a colour of their own, each
# drawn 1 um larger so that it shows. RUN names the run in the legend.
.PHONY: crossing-picture
crossing-picture: $(R15_FLOW)/11_final.odb scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py $(R15_FLOW)/11_final.def --lef $(PICTURE_LEFS) $(if $(RUN),--run $(RUN)) \
	    --changed-list $(R15_FLOW)/reports/11_changed_cells.txt --changed-label 'crossing ECO cells' \
	    --spares '$(SPARE_PATTERN)' --grow 1.0 \
	    -o $(R15_FLOW)/11_final_units.png

# Worst paths through the ECO's cells at each corner, with the flow's own
# parasitics
.PHONY: crossing-paths
crossing-paths: $(R15_FLOW)/11_final.odb scripts/eco_paths.tcl
	$(call r15_pnr,scripts/eco_paths.tcl,$(R15_FLOW)/eco_paths.log,AME_DB=$(R15_FLOW)/11_final.odb \
	    AME_SPEF=$(R15_FLOW)/11_final.spef AME_REPORT=$(R15_FLOW)/reports/11_eco_paths.txt \
	    AME_ECO_LIST=$(R15_FLOW)/reports/11_changed_cells.txt)
	@cat $(R15_FLOW)/reports/11_eco_paths.txt

# The project's own checks on the patched layout and release 1.5's
# sources. The layout is held to the top of release 1.4's utilization.
R15_NETLIST := $(R15_FLOW)/11_final.cells.v

.PHONY: r15-own-checks
r15-own-checks: $(R15_NETLIST) r15-src r15-bench-worst $(VIEWS_DIR)/ame_spares.csv
	$(PYTHON) scripts/check_slvt.py $(R15_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(R15_FLOW)/11_final.def --stage placed --spares '$(SPARE_PATTERN)' \
	    --eco-area $(R14_ECO_AREA)
	$(PYTHON) scripts/check_rf_read.py $(R15_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(R15_NETLIST) --build $(BUILD)/checks/scan_r15 --spares '$(SPARE_PATTERN)'
	$(PYTHON) scripts/check_xprop.py --sources $(R15_SRC)/files.f --build $(BUILD)/checks/xprop_r15_rtl
	$(PYTHON) scripts/check_xprop.py --sources $(R15_SRC)/files.f --netlist $(R15_NETLIST) \
	    --build $(BUILD)/checks/xprop_r15_netlist

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

FINAL_NETLIST := $(FLOW_DIR)/6_final.cells.v

# The project's own checks of the targets that the sign-off command does
# not measure, on the final layout and netlist
.PHONY: own-checks
own-checks: $(FINAL_NETLIST) clock-report bench-worst
	$(PYTHON) scripts/check_slvt.py $(FINAL_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/6_final.def --stage placed
	$(PYTHON) scripts/check_rf_read.py $(FINAL_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST)
	$(PYTHON) scripts/check_xprop.py
	$(PYTHON) scripts/check_xprop.py --netlist $(FINAL_NETLIST)

# Worst paths of each timing group, from a sign-off output folder
SIGNOFF_OUT ?= $(BUILD)/signoff/ame

.PHONY: path-groups
path-groups:
	$(PYTHON) scripts/path_groups.py $(SIGNOFF_OUT) -o $(BUILD)/path_groups.rst --threads $(THREADS)

# Pass-through stages, slack and crossing wires, from a sign-off output
# folder and its routed DEF. RUN names the run in the title.
PASSTHRU_DEF ?= $(SIGNOFF_OUT)/layout/final.def

.PHONY: passthru-report
passthru-report:
	$(PYTHON) scripts/passthru_report.py $(SIGNOFF_OUT) --def $(PASSTHRU_DEF) -o $(BUILD)/passthru.rst \
	    --threads $(THREADS) $(if $(RUN),--run $(RUN))

# Feed points of the final grid under the top's M8 straps
signoff/ame_power.toml: $(FLOW_DIR)/6_final.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(FLOW_DIR)/6_final.def -o $@

# Both the command and the own checks run, and either failing fails
.PHONY: signoff
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

# Every release's layout and sources are built first: release 1.1, the ECO
# of release 1.2 on it, release 1.3's spares on that, release 1.4's ECO on
# release 1.3, and release 1.5's ECO on release 1.4 with its views. The
# sign-offs then run one at a time, because one takes up to 27 GB of the
# machine's 47 (run r15), and each release's own checks follow. Any failure
# fails, after all have run.
SIGNOFF_STATUS = $(BUILD)/layouts.status \
    $(foreach dir,$(FLOW_DIR) $(ECO_FLOW) $(SPARE_FLOW) $(R14_FLOW) $(R15_FLOW),$(dir)/signoff.status \
        $(dir)/own_checks.status)

# $(call signoff_job,CONFIGURATION,STATUS_FOLDER)
signoff_job = { signoff run signoff/$(1).toml $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(1).log 2>&1; \
    echo $$? > $(2)/signoff.status; tail -3 $(BUILD)/signoff/$(1).log; }

signoff: synth finish signoff/ame_power.toml
	$(MAKE) eco eco-src spares spare-src fallback r14-src crossing r15-src views; echo $$? > $(BUILD)/layouts.status
	@mkdir -p $(BUILD)/signoff
	$(call signoff_job,ame,$(FLOW_DIR))
	$(call signoff_job,ame_eco,$(ECO_FLOW))
	$(call signoff_job,ame_spare,$(SPARE_FLOW))
	$(call signoff_job,ame_fallback,$(R14_FLOW))
	$(call signoff_job,ame_crossing,$(R15_FLOW))
	$(MAKE) -k own-checks; echo $$? > $(FLOW_DIR)/own_checks.status
	$(MAKE) -k eco-own-checks; echo $$? > $(ECO_FLOW)/own_checks.status
	$(MAKE) -k spare-own-checks; echo $$? > $(SPARE_FLOW)/own_checks.status
	$(MAKE) -k r14-own-checks; echo $$? > $(R14_FLOW)/own_checks.status
	$(MAKE) -k r15-own-checks; echo $$? > $(R15_FLOW)/own_checks.status
	@grep -H . $(SIGNOFF_STATUS)
	@exit $$(cat $(SIGNOFF_STATUS) | sort -n | tail -1)

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR)

# --------------------------------------------------------------------------
# Fit cycle bound
# --------------------------------------------------------------------------

# Worst cycles per CTU of the fit unit over every pass/fail outcome of its
# CUs, from the cycle model. The unit bench fails on a CTU above it. The
# search takes about 2.5 minutes on one thread.
FIT_BOUND      := 3407
FIT_BOUND_DIR   = $(BUILD)/fit_bound
FIT_CHECK_DIR   = $(BUILD)/fit_bound_check
FIT_CHECK_RUNS := 16
UNIT_ARGS_fit   = +max_ctu_cycles=$(FIT_BOUND)

$(FIT_BOUND_DIR)/fit_explore: scripts/fit_bound/fit_explore.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -o $@ $<

.PHONY: fit-bound fit-bound-check
# The bound counted from the RTL's terms alone must keep the rate bound
# within the limit: 8,800 - 4,628 (warp) - 3 = 4,169.
FIT_HAND_LIMIT := 4169

fit-bound: $(FIT_BOUND_DIR)/fit_explore
	$< --bound $(FIT_BOUND) | tee $(FIT_BOUND_DIR)/fit_explore.log
	$(PYTHON) scripts/fit_bound/fit_hand_bound.py --limit $(FIT_HAND_LIMIT) | tee $(FIT_BOUND_DIR)/fit_hand_bound.log

# The model against the RTL on forced outcomes: the bench, the Python model
# and the explorer's own clock must give the same cycles for every CTU.
define fit_check_run
$(call sim_run,$(call unit_list,tests/unit/fit/files.f) +vectors=$(FIT_CHECK_DIR)/vectors +pattern=$(FIT_CHECK_DIR)/pattern_$(1).hex,ame_fit_tb,1,$(FIT_CHECK_DIR)/pattern_$(1).log)
$(PYTHON) scripts/fit_bound/fit_model.py $(FIT_CHECK_DIR)/pattern_$(1).hex > $(FIT_CHECK_DIR)/pattern_$(1).model
$(FIT_BOUND_DIR)/fit_explore pattern $(FIT_CHECK_DIR)/pattern_$(1).hex > $(FIT_CHECK_DIR)/pattern_$(1).explore
$(PYTHON) scripts/fit_bound/fit_compare.py $(FIT_CHECK_DIR)/pattern_$(1).log \
    $(FIT_CHECK_DIR)/pattern_$(1).model $(FIT_CHECK_DIR)/pattern_$(1).explore

endef

fit-bound-check: $(FIT_BOUND_DIR)/fit_explore
	rm -rf $(FIT_CHECK_DIR) && mkdir -p $(FIT_CHECK_DIR)
	$(PYTHON) tests/unit/fit/gen_vectors.py $(FIT_CHECK_DIR)/vectors > $(FIT_CHECK_DIR)/vectors.log
	$(PYTHON) scripts/fit_bound/fit_patterns.py $(FIT_CHECK_DIR) --vectors $(FIT_CHECK_DIR)/vectors \
	    --files $(FIT_CHECK_RUNS)
	$(foreach run,$(shell seq 0 $$(($(FIT_CHECK_RUNS) - 1))),$(call fit_check_run,$(run)))

# --------------------------------------------------------------------------
# Fit read-port assertions
# --------------------------------------------------------------------------

# The checker's assertions hold the read port to what the fit's bound from
# the RTL counts, and the bind file places it in the scheduler. Each label
# names a deliberate mutant of the list: the unit bench must pass on the
# RTL, and fail on each mutant with the label of its assertion in the
# $error text of the log.
FIT_ASSERT_FILE    := tests/assert/ame_fit_port_assert.sv
FIT_ASSERT_FILES   := $(FIT_ASSERT_FILE) tests/assert/ame_fit_port_bind.sv
FIT_ASSERT_MUTANTS := tests/assert/fit_port_mutants.toml
FIT_ASSERT_DIR      = $(BUILD)/fit_assert
FIT_ASSERT_LABELS  := $(shell sed -n 's/^ *\(port_[a-z0-9_]*\): *assert property.*/\1/p' $(FIT_ASSERT_FILE))

.PHONY: fit-assert-check fit-assert-bench
fit-assert-check:
	@test -n "$(FIT_ASSERT_LABELS)" || { echo "FAIL no assertion label in $(FIT_ASSERT_FILE)"; exit 1; }
	$(PYTHON) scripts/check_mutants.py $(FIT_ASSERT_MUTANTS) --build $(FIT_ASSERT_DIR) --jobs 4 --timeout 120
	@for label in $(FIT_ASSERT_LABELS); do \
	    log=$(FIT_ASSERT_DIR)/$$label/run/sim.log; \
	    if grep -q "$$label:" $$log 2>/dev/null; then echo "PASS $$label fails on its mutant"; \
	    else echo "FAIL $$label: not in the log of its mutant, $$log"; exit 1; fi; \
	done

# The sign-off's bench check refuses a bench that binds into the design, so
# releases 1.1 and 1.2, whose sources stay as released, carry the bind in
# their top-level bench only here: a copy of each design file adds the
# checker and its bind to the bench, and the worst-case runs to the list.
# Release 1.3's sources instantiate the checker, so its sign-off runs it.
# $(call assert_design,DESIGN,FILES,OUTPUT,MORE_PLUSARGS)
assert_design = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    design["bench"]["files"] += sys.argv[2].split(); design["bench"]["plusargs"] += sys.argv[4:]; \
    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(1) "$(2)" $(3) $(4)

ECO_CASE_ROOT := +case_root=$(ECO_SRC)/tests/cases/

fit-assert-bench: eco-src
	@mkdir -p $(FIT_ASSERT_DIR)
	$(call assert_design,design.json,$(FIT_ASSERT_FILES),$(FIT_ASSERT_DIR)/design.json,\
	    $(foreach case,$(WORST_CASES),"+test=worst +case=$(case)"))
	$(PYTHON) scripts/check_bench.py --design $(FIT_ASSERT_DIR)/design.json --build $(FIT_ASSERT_DIR)/bench \
	    --threads $(THREADS)
	$(call assert_design,$(ECO_SRC)/design.json,$(addprefix $(ECO_SRC)/,$(FIT_ASSERT_FILES)),$(FIT_ASSERT_DIR)/eco_design.json,\
	    $(foreach case,$(WORST_CASES),"+test=worst +case=$(case) $(ECO_CASE_ROOT)") \
	    "+test=directed +case=flat $(ECO_CASE_ROOT)")
	$(PYTHON) scripts/check_bench.py --design $(FIT_ASSERT_DIR)/eco_design.json --build $(FIT_ASSERT_DIR)/eco_bench \
	    --threads $(THREADS)
