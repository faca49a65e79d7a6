# Pauraque-IFU: synthesis, layout and sign-off of the three levels

THREADS ?= 4
BUILD := build
LEVELS := ifu_slice ifu_dispatch ifu_top
PARTITIONS := ifu_slice ifu_dispatch
MODES := func shift

SHELL := bash
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SUFFIXES:

comma := ,
space := $(subst x, ,x)

# kit
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
VT_FLAVOURS := LVT SLVT
kit_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz)
SLOW_LIB_FILES := $(strip $(call kit_libs,SS))
FAST_LIB_FILES := $(strip $(call kit_libs,FF))
TYPICAL_LIB_FILES := $(strip $(call kit_libs,TT))
TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# macros, hardened blocks and resets of each level
MACROS_ifu_slice := fakeram_256x64 fakeram7_256x32
MACROS_ifu_dispatch :=
MACROS_ifu_top := fakeram7_128x64
BLACKBOXES_ifu_top := $(PARTITIONS)
RESETS_ifu_slice := rst_n
RESETS_ifu_dispatch := rst_n
RESETS_ifu_top := rst_n s_axi_aresetn
macro_libs = $(foreach macro,$(MACROS_$1),$(ASAP7_LIB)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$1),$(ASAP7)/lef/$(macro).lef)

# sources: the files under each level's top, packages first
rtl_files = $(shell python3 scripts/rtl_files.py $1 $(addprefix --stop ,$(BLACKBOXES_$1)))

# constraints
SIGNOFF_SDC := /opt/signoff/sdc.tcl
# the registers that the budgets count from in flat timing and the hand-off SDC
# (make budget-registers, scripts/handoff.mk)
BUDGET_REGISTERS := constraints/budget_registers.txt
sdc_mode = constraints/$1.$2.sdc
sdc_files = constraints/$1.$2.sdc constraints/$1.sdc

# Each stage has a key file with one hash of its inputs and settings, which is
# rewritten only when the hash changes. Stages depend on their key, so they
# follow content and not file dates.
STAMP := python3 scripts/stamp.py
SIGNOFF := signoff
SIGNOFF_VERSION := $(shell $(SIGNOFF) --version)
.PHONY: FORCE
FORCE:

# Files that later stages read. flow/flow.mk points these at the flow's
# results once a level is placed: EQUIV_NETLIST at the slice's Verilog netlist
# after global placement with scan stitched, EARLY_INPUT_<level> at a placed
# DEF, and SIGNOFF_INPUTS_<level> at what a whole sign-off run reads.
EQUIV_LEVEL := ifu_slice
EQUIV_NETLIST ?= $(BUILD)/$(EQUIV_LEVEL)/synth.v
$(foreach level,$(LEVELS),$(eval EARLY_INPUT_$(level) ?= $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval SIGNOFF_INPUTS_$(level) ?= $(BUILD)/$(level)/synth.v $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds))

.PHONY: all synth equiv early signoff-quick signoff ci help
all: synth

include tools/tools.mk
-include flow/flow.mk
-include tests/tests.mk
-include scripts/hier.mk
-include scripts/cell_kinds.mk
-include scripts/handoff.mk
-include tests/sensor_trial.mk
-include eco/trial.mk

# synthesis
$(BUILD)/%/synth.key: FORCE
	@$(STAMP) $@ $(addprefix --file ,$(call synth_inputs,$*)) --text '$(call synth_settings,$*)'

$(BUILD)/%/cells.key: FORCE | $(BUILD)/%/synth.v
	@$(STAMP) $@ --file $(BUILD)/$*/synth.v --file scripts/cell_counts.py

$(BUILD)/%/cells.txt: $(BUILD)/%/cells.key
	python3 scripts/cell_counts.py $(BUILD)/$*/synth.v $(addprefix --macro ,$(MACROS_$*) $(BLACKBOXES_$*)) > $@
	@cat $@

synth: $(addprefix synth-,$(LEVELS))

# equivalence of the slice's last netlist with its RTL
$(BUILD)/$(EQUIV_LEVEL)/equiv.key: FORCE | $(EQUIV_NETLIST) $(BUILD)/$(EQUIV_LEVEL)/synth.v
	@$(STAMP) $@ $(addprefix --file ,$(equiv_inputs)) --text '$(equiv_settings)'

equiv: $(BUILD)/$(EQUIV_LEVEL)/equiv.pass

# early sign-off: constraints in every mode and corner before routing
early: $(addprefix early-,$(LEVELS))

# quick sign-off: lock, design description, testbench, coverage and mutants
signoff-quick: $(addprefix signoff-quick-,$(LEVELS))

# whole sign-off of what is delivered: the partitions, then the top
# The own checks run after the sign-off runs, in a make of their own: flat
# timing and the bus plan pick their inputs (the top's latest stage, sign-off's
# extraction where it is newer) when make reads the makefiles, which must be
# after the layouts and the runs exist.
# The sensor trial routes on the top's hand-off LEF, so it follows them.
signoff: $(addprefix signoff-,$(LEVELS))
	$(MAKE) own-checks
	$(MAKE) sensor-trial
signoff-ifu_top: $(addprefix signoff-,$(PARTITIONS))

# the project's own checks on the delivered layouts: floorplan, window and Vt
# targets, spare cells, scan shift, reset simulation, flat timing and the bus plan
.PHONY: own-checks
own-checks: $(addprefix final-,$(LEVELS)) reset-xcheck spare-check spare-check-bad
	$(MAKE) flat-timing bus-plan BUSPLAN_WINDOW=$(WINDOW_SETTINGS)
	$(MAKE) scan-shift SCAN_STAGE=final

# reference model tests
PYTHON_TEST ?= /usr/bin/python3
.PHONY: model-tests
model-tests:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON_TEST) -m pytest -q -p no:cacheprovider tests/test_model.py

# checks of every landing; flow/flow.mk adds the flow through global placement
ci: model-tests partition-benches parity-mutants signoff-quick equiv early reset-xcheck lag-check-bad revision-check-bad \
  entry-wait-check-bad inject-slot-check-bad walk-start-check-bad inject-spent-check-bad written-line-check-bad

define level_rules
.PHONY: synth-$1 early-$1 signoff-quick-$1 signoff-$1
synth-$1: $(BUILD)/$1/cells.txt

$(BUILD)/$1/early.key: FORCE | $(EARLY_INPUT_$1)
	@$$(STAMP) $$@ $$(addprefix --file ,$(EARLY_INPUT_$1) signoff/$1.toml signoff/$1.limits.toml \
	  $$(wildcard designs/$1.json) $$(call rtl_files,$1) $$(foreach mode,$(MODES),$$(call sdc_files,$1,$$(mode))) \
	  $(SIGNOFF_SDC)) --text '$(SIGNOFF_VERSION)'

$(BUILD)/$1/early.pass: $(BUILD)/$1/early.key
	@rm -f $$@
	$(SIGNOFF) run signoff/$1.toml -j $(THREADS) --early $(EARLY_INPUT_$1) --out $(BUILD)/$1/early \
	  > $(BUILD)/$1/early.log 2>&1; status=$$$$?; tail -25 $(BUILD)/$1/early.log; test $$$$status -eq 0
	@touch $$@

early-$1: $(BUILD)/$1/early.pass

signoff-quick-$1:
	$(SIGNOFF) run signoff/$1.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/$1/quick

signoff-$1: $(SIGNOFF_INPUTS_$1)
	$(SIGNOFF) run signoff/$1.toml -j $(THREADS) --out $(BUILD)/signoff_full/$1
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

help:
	@echo "make synth, synth-LEVEL            synthesis; cell counts in $(BUILD)/LEVEL/cells.txt"
	@echo "make equiv                         $(EQUIV_NETLIST) against the RTL"
	@echo "make early, early-LEVEL            early sign-off on $(foreach level,$(LEVELS),$(EARLY_INPUT_$(level)))"
	@echo "make signoff-quick[-LEVEL]         lock, design description, testbench, coverage and mutants"
	@echo "make signoff                       whole sign-off of the three levels, the own checks and the sensor trial"
	@echo "make signoff-LEVEL                 whole sign-off of one level"
	@echo "make own-checks                    floorplan, window, spare, scan, reset, flat timing and bus plan checks"
	@echo "make lag-check-bad                 the bench's parity run on a copy whose miss requests come one edge later"
	@echo "make window-plan                   the sensor window's plan on the globally routed top"
	@echo "make window-check-bad              the floorplan check on the top before its window is blocked"
	@echo "make revision-check-bad            the bench's AXI run on a copy whose metal revision is wrong"
	@echo "make entry-wait-check-bad, inject-slot-check-bad, walk-start-check-bad, inject-spent-check-bad,"
	@echo "  written-line-check-bad           the bench's +test=meet on copies that each take back one mend of 2.1"
	@echo "make sensor-trial                  the sensor's wires routed out through the window on the delivered and the 1.1 LEF"
	@echo "make trial-final-LEVEL             the metal-only trial on the routed slice (ifu_slice), in $(BUILD)/trial"
	@echo "make signoff-ifu_slice_trial       whole sign-off of the trial's slice"
	@echo "make trial-spare-check             the spare check on the trial, told and not told which spares it used"
	@echo "make ci                            the checks of every landing"
	@echo "make flat-timing                   flat timing of the assembled block and its budgets, in $(BUILD)/flat"
	@echo "make budget-registers              pick the registers that the budgets count from again, into $(BUDGET_REGISTERS)"
	@echo "make budget-registers-bad          flat timing and the hand-off on lists that name a wrong register; each must stop"
	@echo "make bus-plan                      the top's layout against doc/bus_plan.toml, in $(BUILD)/busplan"
	@echo "make spare-check, spare-check-bad  each level's spares against the plan; the check on a DEF with two faults"
	@echo "make spare-pictures                each placed level with its spares highlighted, in $(BUILD)/phys"
	@echo "make partition-benches             the slice's and dispatch's own testbenches in the simulator"
	@echo "make parity-mutants                the top bench's parity test on the RTL and on seven mutants of it"
	@echo "make scan-shift, reset-xcheck      scan shift of every chain, four-state reset simulation"
	@echo "LEVEL: $(LEVELS); THREADS=$(THREADS)"
