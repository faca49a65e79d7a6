# Layout of the three levels, from the floorplan to legal placement, with the
# partitions' views for the top, pictures and the floorplan checks

FLOW_STAGES := 1_floorplan 2_macros 3_pins 4_power 5_scan 6_global 7_repair 8_detail
PHYS := $(BUILD)/phys
FLOW_PLAN := flow/plan.toml

# inputs of each level
# The outlines are derived together: the die's bounds can raise the slice, and
# they set the dispatch width.
flow_outline_args_ifu_slice := --slice $(BUILD)/ifu_slice/synth.v --dispatch $(BUILD)/ifu_dispatch/synth.v
flow_outline_args_ifu_dispatch := $(flow_outline_args_ifu_slice)
flow_outline_args_ifu_top := $(flow_outline_args_ifu_slice) --top $(BUILD)/ifu_top/synth.v
flow_netlists = $(filter %.v,$(flow_outline_args_$1))
flow_lefs = $(TECH_LEF) $(SC_LEF) $(call macro_lefs,$1)
flow_sdc = $(call sdc_mode,$1,func)
flow_views = $(foreach block,$(BLACKBOXES_$1),$(BUILD)/$(block)/abstract/$(block).lef \
  $(BUILD)/$(block)/abstract/$(block).slow.lib $(BUILD)/$(block)/abstract/$(block).fast.lib)
flow_libs = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(call macro_libs,$1)
flow_common = flow/common.tcl $(call sdc_files,$1,func) $(SIGNOFF_SDC) $(call flow_lefs,$1) \
  $(call flow_libs,$1) $(call flow_views,$1) $(BUILD)/$1/floorplan.tcl

flow_env = FLOW_DIR=flow PLATFORM_DIR=$(ASAP7) LEVEL=$1 \
  RESULTS_DIR=$(BUILD)/$1 REPORTS_DIR=$(BUILD)/$1/reports FLOORPLAN_TCL=$(BUILD)/$1/floorplan.tcl \
  NETLIST=$(BUILD)/$1/synth.v SDC=$(call flow_sdc,$1) \
  LEFS="$(call flow_lefs,$1)" LIBS_SLOW="$(SLOW_LIB_FILES) $(call macro_libs,$1)" \
  LIBS_FAST="$(FAST_LIB_FILES) $(call macro_libs,$1)" \
  BLOCK_LEFS="$(filter %.lef,$(call flow_views,$1))" \
  BLOCK_LIBS_SLOW="$(filter %.slow.lib,$(call flow_views,$1))" \
  BLOCK_LIBS_FAST="$(filter %.fast.lib,$(call flow_views,$1))"

# Lines of a stage's log that tell how it went
FLOW_SUMMARY := '^(timing|scan|macros|constraints|sensor|[0-9]+ pins)'

# The slice through global placement is part of every landing's checks, and
# its netlist and DEF from there stand for the slice in equivalence and early sign-off.
EQUIV_NETLIST := $(BUILD)/ifu_slice/6_global.v
EARLY_INPUT_ifu_slice := $(BUILD)/ifu_slice/6_global.def

.PHONY: place views pictures floorplan-checks ci-flow
place: $(foreach level,$(LEVELS),place-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))
floorplan-checks: $(foreach level,$(LEVELS),check-floorplan-$(level))
ci-flow: $(PHYS)/ifu_slice.global.checked
ci: ci-flow

# Each stage starts from the database of the one before, the first from the netlist.
flow_pairs := $(join $(addsuffix :,$(filter-out 8_detail,$(FLOW_STAGES))),$(filter-out 1_floorplan,$(FLOW_STAGES)))
$(foreach pair,$(flow_pairs),$(eval previous_$(lastword $(subst :, ,$(pair))) := $(firstword $(subst :, ,$(pair)))))
flow_previous_of = $(if $(previous_$2),$(BUILD)/$1/$(previous_$2).odb,$(BUILD)/$1/synth.v)

define stage_rules
$(BUILD)/$1/$2.key: FORCE | $(call flow_previous_of,$1,$2) $(call flow_views,$1) $(BUILD)/$1/floorplan.tcl
	@$$(STAMP) $$@ $$(addprefix --file ,$(call flow_previous_of,$1,$2) flow/$2.tcl $(call flow_common,$1)) \
	  --text '$$(LAYPNR_VERSION)'

$(BUILD)/$1/$2.odb: $(BUILD)/$1/$2.key
	@mkdir -p $(BUILD)/$1/reports
	@echo "layout $1 $2: $(BUILD)/$1/$2.log"
	@$(call flow_env,$1) STAGE_INPUT=$(call flow_previous_of,$1,$2) \
	  $$(LAYPNR_RUN) flow/$2.tcl > $(BUILD)/$1/$2.log 2>&1 || { tail -30 $(BUILD)/$1/$2.log; exit 1; }
	@grep -E $(FLOW_SUMMARY) $(BUILD)/$1/$2.log || true
endef

define level_flow_rules
.PHONY: floorplan-$1 global-$1 place-$1 picture-$1 check-floorplan-$1
floorplan-$1: $(BUILD)/$1/4_power.odb
global-$1: $(BUILD)/$1/6_global.odb
place-$1: $(BUILD)/$1/8_detail.odb $(PHYS)/$1.png $(PHYS)/$1.placed.checked
picture-$1: $(PHYS)/$1.png
check-floorplan-$1: $(PHYS)/$1.placed.checked

# outline from the synthesized netlists
$(BUILD)/$1/floorplan.key: FORCE | $(call flow_netlists,$1)
	@$$(STAMP) $$@ $$(addprefix --file ,flow/floorplan.py $(FLOW_PLAN) $(call flow_netlists,$1) \
	  $(SC_LEF) $(call macro_lefs,ifu_slice) $(call macro_lefs,ifu_top))

$(BUILD)/$1/floorplan.tcl: $(BUILD)/$1/floorplan.key
	set -o pipefail; python3 flow/floorplan.py --plan $(FLOW_PLAN) --level $1 $(flow_outline_args_$1) \
	  --lef $(SC_LEF) $(call macro_lefs,ifu_slice) $(call macro_lefs,ifu_top) \
	  --json $(BUILD)/$1/floorplan.json --tcl $$@ | tee $(BUILD)/$1/floorplan.txt

$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$1,$(stage))))

# picture of the placed level
$(PHYS)/$1.png.key: FORCE | $(BUILD)/$1/8_detail.odb
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/8_detail.def flow/image.tcl $(call flow_lefs,$1) \
	  $(filter %.lef,$(call flow_views,$1)))

$(PHYS)/$1.png: $(PHYS)/$1.png.key
	@echo "picture $$@"
	@$(call flow_env,$1) IMAGE_DEF=$(BUILD)/$1/8_detail.def IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(PHYS)/$1.png.log 2>&1 || \
	  { tail -20 $(PHYS)/$1.png.log; exit 1; }
	test -s $$@

# floorplan and scan targets, utilization and Vt mix on the placed DEF
$(PHYS)/$1.placed.key: FORCE | $(BUILD)/$1/8_detail.odb
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/8_detail.def $(BUILD)/$1/floorplan.json $(FLOW_PLAN) \
	  $$(wildcard signoff/pending) \
	  $(FLOW_CHECKS) $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1)))

$(PHYS)/$1.placed.checked: $(PHYS)/$1.placed.key
	@$$(call flow_checks,$1,$(BUILD)/$1/8_detail.def,$(PHYS)/$1.placed)
	touch $$@
endef

FLOW_CHECKS := scripts/layout_files.py scripts/check_floorplan.py scripts/utilization.py scripts/vt_share.py \
  scripts/floorplan_targets.toml
# Both checks run, and the step fails if either does.
flow_checks = set -o pipefail; status=0; \
  python3 scripts/check_floorplan.py --level $1 --def $2 --plan $(FLOW_PLAN) \
    --targets scripts/floorplan_targets.toml --floorplan $(BUILD)/$1/floorplan.json --pending signoff/pending \
    --lef $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1)) | tee $3.floorplan.txt || status=1; \
  python3 scripts/vt_share.py $2 | tee $3.vt.txt || status=1; \
  test $$status -eq 0

$(foreach level,$(LEVELS),$(eval $(call level_flow_rules,$(level))))

# the slice in continuous integration, held to its targets after global placement
$(PHYS)/ifu_slice.global.key: FORCE | $(BUILD)/ifu_slice/6_global.odb
	@$(STAMP) $@ $(addprefix --file ,$(BUILD)/ifu_slice/6_global.def $(BUILD)/ifu_slice/floorplan.json \
	  $(wildcard signoff/pending) \
	  $(FLOW_PLAN) $(FLOW_CHECKS) $(call flow_lefs,ifu_slice))

$(PHYS)/ifu_slice.global.checked: $(PHYS)/ifu_slice.global.key
	@$(call flow_checks,ifu_slice,$(BUILD)/ifu_slice/6_global.def,$(PHYS)/ifu_slice.global)
	touch $@

# partition views, one corner a session
define view_rules
.PHONY: views-$1
views-$1: $(BUILD)/$1/abstract/$1.slow.lib $(BUILD)/$1/abstract/$1.fast.lib

$(BUILD)/$1/abstract/$2.key: FORCE | $(BUILD)/$1/8_detail.odb
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/8_detail.odb flow/abstract.tcl flow/common.tcl \
	  $(call sdc_files,$1,func) $(SIGNOFF_SDC) $(call flow_libs,$1)) --text '$$(LAYPNR_VERSION)'

$(BUILD)/$1/abstract/$1.$2.lib: $(BUILD)/$1/abstract/$2.key
	@echo "views $1 $2: $(BUILD)/$1/abstract/$2.log"
	@$(call flow_env,$1) RESULTS_DIR=$(BUILD)/$1/abstract REPORTS_DIR=$(BUILD)/$1/abstract \
	  STAGE_INPUT=$(BUILD)/$1/8_detail.odb ABSTRACT_CORNER=$2 \
	  $$(LAYPNR_RUN) flow/abstract.tcl > $(BUILD)/$1/abstract/$2.log 2>&1 || \
	  { tail -30 $(BUILD)/$1/abstract/$2.log; exit 1; }
endef
$(foreach block,$(PARTITIONS),$(foreach corner,slow fast,$(eval $(call view_rules,$(block),$(corner)))))
$(foreach block,$(PARTITIONS),$(eval $(BUILD)/$(block)/abstract/$(block).lef: $(BUILD)/$(block)/abstract/$(block).slow.lib))

# The stages' environment, for a session of one's own: eval "$(make -s flow-env-LEVEL)"
FLOW_VARIABLES := FLOW_DIR PLATFORM_DIR LEVEL RESULTS_DIR REPORTS_DIR FLOORPLAN_TCL NETLIST SDC LEFS \
  LIBS_SLOW LIBS_FAST BLOCK_LEFS BLOCK_LIBS_SLOW BLOCK_LIBS_FAST
flow-env-%:
	@$(call flow_env,$*) bash -c 'for name in $(FLOW_VARIABLES); do printf "export %s=%q\n" $$name "$${!name}"; done'

