# Flat timing of the assembled block, the partition budgets rebuilt from it,
# and the bus plan held to the top's layout

FLAT := $(BUILD)/flat
BUSPLAN := $(BUILD)/busplan
SIGNOFF_RUNS ?= $(BUILD)/signoff_full
# The top's layout and whole sign-off run; own-checks points them at the ECO'd top
# (eco/eco.mk), which also names its stage, since it has no placement of its own.
TOP_RESULTS ?= $(BUILD)/ifu_top
TOP_RUN ?= $(SIGNOFF_RUNS)/ifu_top
FLAT_TOP_STAGE ?=
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(MODES),$(corner).$(mode)))
FLAT_INSTANCES_ifu_slice := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_INSTANCES_ifu_dispatch := u_dispatch
FLAT_LIBS_slow = $(SLOW_LIB_FILES) $(sort $(foreach level,$(LEVELS),$(call macro_libs,$(level))))
FLAT_LIBS_fast = $(FAST_LIB_FILES) $(sort $(foreach level,$(LEVELS),$(call macro_libs,$(level))))
EXTRACTION_slow := SS
EXTRACTION_fast := FF
BUS_PLAN := doc/bus_plan.toml
# The sensor window's settings and the top's DEF before the window's ECO; with both, the bus
# plan also holds the top to the window and to each bus's detour.
BUSPLAN_WINDOW ?=
BUSPLAN_BEFORE ?=

.PHONY: flat-timing flat-budgets bus-plan

# The top's latest layout from the current placement: routed, globally routed,
# with its clock tree, or placed. Until it is routed its own wires are
# estimated, from the global routes or from the placement, and before its
# clock tree every clock stays ideal.
TOP_PLACED_STAGE := $(or $(PLACED_STAGE),8_detail)
TOP_STAGES := final 10_global_route 9_clock
TOP_ESTIMATE_final := extracted
TOP_ESTIMATE_10_global_route := global_routing
TOP_ESTIMATE_9_clock := placement
TOP_ESTIMATE_$(TOP_PLACED_STAGE) := placement
not_older = $(shell test -f $1 && test -f $2 && test ! $1 -ot $2 && echo $3)
flat_top_stage := $(or $(FLAT_TOP_STAGE),$(firstword $(foreach stage,$(TOP_STAGES), \
  $(call not_older,$(TOP_RESULTS)/$(stage).odb,$(TOP_RESULTS)/$(TOP_PLACED_STAGE).odb,$(stage)))), \
  $(TOP_PLACED_STAGE))
flat_top_estimate = $(TOP_ESTIMATE_$(flat_top_stage))
flat_top_state = $(if $(filter final,$(flat_top_stage)),routed,placed)
flat_top_clocks = $(if $(filter $(TOP_PLACED_STAGE),$(flat_top_stage)),ideal,propagated)

# A partition's parasitics: sign-off's extraction of its final layout where
# that is newer than the layout, else the flow's own from its views.
newer_than = $(shell test -f $1 && test -f $2 && test $1 -nt $2 && echo $1)
flat_spef = $(or $(call newer_than,$(SIGNOFF_RUNS)/$1/parasitics/$(EXTRACTION_$2).spef,$(BUILD)/$1/final.def), \
  $(call newer_than,$(BUILD)/$1/abstract/$1.spef,$(BUILD)/$1/final.def), \
  $(error no parasitics of the final layout of $1: run make views-$1 or sign-off))
flat_top_spef = $(or $(strip $(if $(filter routed,$(flat_top_state)), \
  $(call newer_than,$(TOP_RUN)/parasitics/$(EXTRACTION_$1).spef,$(TOP_RESULTS)/final.def))), \
  $(FLAT)/ifu_top.$(flat_top_stage).spef)

flat_netlists = $(BUILD)/ifu_slice/final.v $(BUILD)/ifu_dispatch/final.v $(TOP_RESULTS)/$(flat_top_stage).v
flat_parasitics = $(foreach level,$(PARTITIONS),$(foreach instance,$(FLAT_INSTANCES_$(level)), \
  $(instance) $(call flat_spef,$(level),$1))) top $(call flat_top_spef,$1)
flat_data = ifu_top $(flat_top_state) ($(flat_top_stage)), parasitics $(call flat_top_spef,$1) \
  $(if $(filter-out extracted,$(flat_top_estimate)),estimated from the $(subst _, ,$(flat_top_estimate))) \
  $(foreach level,$(PARTITIONS),|$(level) routed (final), parasitics $(call flat_spef,$(level),$1))

# the top's own parasitics
$(FLAT)/ifu_top.$(flat_top_stage).key: FORCE
	@mkdir -p $(FLAT)
	@$(STAMP) $@ $(addprefix --file ,$(TOP_RESULTS)/$(flat_top_stage).odb scripts/top_parasitics.tcl \
	  $(FLAT_LIBS_slow) $(BUILD)/ifu_slice/abstract/ifu_slice.slow.lib \
	  $(BUILD)/ifu_dispatch/abstract/ifu_dispatch.slow.lib) --text '$(ROUTER_VERSION) $(flat_top_estimate)'

$(FLAT)/ifu_top.$(flat_top_stage).spef: $(FLAT)/ifu_top.$(flat_top_stage).key
	@echo "top parasitics from $(flat_top_stage), $(subst _, ,$(flat_top_estimate)): $(FLAT)/ifu_top.$(flat_top_stage).log"
	@TOP_LIBS="$(FLAT_LIBS_slow) $(BUILD)/ifu_slice/abstract/ifu_slice.slow.lib \
	  $(BUILD)/ifu_dispatch/abstract/ifu_dispatch.slow.lib" TOP_DB=$(TOP_RESULTS)/$(flat_top_stage).odb \
	  TOP_ESTIMATE=$(flat_top_estimate) TOP_SPEF=$@ PLATFORM_DIR=$(ASAP7) \
	  $(ROUTER_RUN) scripts/top_parasitics.tcl > $(FLAT)/ifu_top.$(flat_top_stage).log 2>&1 || \
	  { tail -20 $(FLAT)/ifu_top.$(flat_top_stage).log; exit 1; }
	@test -s $@

# one session for each corner and mode
define flat_run_rules
$(FLAT)/$1.$2/key: FORCE | $(filter $(FLAT)/%,$(call flat_top_spef,$1))
	@mkdir -p $(FLAT)/$1.$2
	@$$(STAMP) $$@ $$(addprefix --file ,$$(FLAT_LIBS_$1) $$(flat_netlists) \
	  $$(filter-out top $$(foreach level,$(PARTITIONS),$$(FLAT_INSTANCES_$$(level))),$$(call flat_parasitics,$1)) \
	  $$(call sdc_files,ifu_top,$2) $(SIGNOFF_SDC) $(BUDGET_REGISTERS) scripts/budget_registers.tcl \
	  scripts/flat_timing.tcl) \
	  --text '$$(ROUTER_VERSION) $$(flat_top_clocks) $$(call flat_parasitics,$1)'

$(FLAT)/$1.$2/summary.txt: $(FLAT)/$1.$2/key
	@echo "flat timing $1 $2: $(FLAT)/$1.$2/log"
	@FLAT_OUT=$(FLAT)/$1.$2 FLAT_CORNER=$1 FLAT_MODE=$2 FLAT_CLOCKS=$$(flat_top_clocks) \
	  FLAT_LIBS="$$(FLAT_LIBS_$1)" FLAT_NETLISTS="$$(flat_netlists)" \
	  FLAT_PARASITICS="$$(call flat_parasitics,$1)" FLAT_SDC=$$(call sdc_mode,ifu_top,$2) \
	  FLAT_REGISTERS=$(BUDGET_REGISTERS) FLAT_PROCS=$(SIGNOFF_SDC) \
	  FLAT_DATA="$$(strip $$(call flat_data,$1))" \
	  $$(ROUTER_RUN) scripts/flat_timing.tcl > $(FLAT)/$1.$2/log 2>&1 || \
	  { tail -20 $(FLAT)/$1.$2/log; exit 1; }
	@test -s $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(MODES),$(eval $(call flat_run_rules,$(corner),$(mode)))))

# Budgets come first, since the report fails on any negative slack.
flat-timing: flat-budgets $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.txt)
	python3 scripts/flat_report.py --out $(FLAT)/flat_timing.txt $(addprefix $(FLAT)/,$(FLAT_RUNS))

flat-budgets: $(FLAT)/slow.func/summary.txt
	python3 scripts/budgets.py --run $(FLAT)/slow.func --constraints constraints --out $(FLAT)/budgets.txt

# bus plan against the top's placed or routed DEF and the partitions' final ones
bus_plan_lefs = $(TECH_LEF) $(SC_LEF) $(sort $(foreach level,$(LEVELS),$(call macro_lefs,$(level)))) \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef)
bus_plan_window = $(if $(BUSPLAN_WINDOW), --window $(BUSPLAN_WINDOW))$(if $(BUSPLAN_BEFORE), --before $(BUSPLAN_BEFORE))

bus-plan:
	@mkdir -p $(BUSPLAN)
	python3 scripts/check_bus_plan.py --plan $(BUS_PLAN) --top $(TOP_RESULTS)/$(flat_top_stage).def \
	  $(foreach level,$(PARTITIONS),--partition $(level)=$(BUILD)/$(level)/final.def) \
	  --lef $(bus_plan_lefs) --out $(BUSPLAN)/bus_plan.txt$(bus_plan_window)
