# Layout of the three levels, from the floorplan to the routed and filled
# design and its GDS, with the partitions' views for the top, pictures and the
# floorplan checks

FLOW_STAGES := 1_floorplan 2_macros 3_pins 4_power 5_scan 6_global 7_repair 8_detail \
  9_clock 10_global_route 11_detail_route 12_final
PLACED_STAGE := 8_detail
FINAL_STAGE := 12_final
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
flow_block_gds = $(foreach block,$(BLACKBOXES_$1),$(BUILD)/$(block)/final.gds)
flow_libs = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(call macro_libs,$1)
flow_common = flow/common.tcl $(call sdc_files,$1,func) $(SIGNOFF_SDC) $(call flow_lefs,$1) \
  $(call flow_libs,$1) $(call flow_views,$1) $(BUILD)/$1/floorplan.tcl

flow_env = FLOW_DIR=flow PLATFORM_DIR=$(ASAP7) LEVEL=$1 ROUTED_REPAIR=$(ROUTER_ROUTED_REPAIR) \
  RESULTS_DIR=$(BUILD)/$1 REPORTS_DIR=$(BUILD)/$1/reports FLOORPLAN_TCL=$(BUILD)/$1/floorplan.tcl \
  NETLIST=$(BUILD)/$1/synth.v SDC=$(call flow_sdc,$1) \
  LEFS="$(call flow_lefs,$1)" LIBS_SLOW="$(SLOW_LIB_FILES) $(call macro_libs,$1)" \
  LIBS_FAST="$(FAST_LIB_FILES) $(call macro_libs,$1)" \
  LIBS_TYPICAL="$(TYPICAL_LIB_FILES) $(call macro_libs,$1)" \
  BLOCK_LEFS="$(filter %.lef,$(call flow_views,$1))" \
  BLOCK_LIBS_SLOW="$(filter %.slow.lib,$(call flow_views,$1))" \
  BLOCK_LIBS_FAST="$(filter %.fast.lib,$(call flow_views,$1))"

# Lines of a stage's log that tell how it went
FLOW_SUMMARY := '^(timing|hold|clock|route|scan|macros|constraints|sensor|[0-9]+ (pins|grid))'

# the GDS merge: the kit's layer map and cell layouts; the SRAMs have no layout
KLAYOUT_TECH := $(ASAP7)/KLayout/asap7.lyt
GDS_CELLS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY := ^fakeram

# The slice through global placement is part of every landing's checks, and
# its netlist and DEF from there stand for the slice in equivalence and early sign-off.
EQUIV_NETLIST := $(BUILD)/ifu_slice/6_global.v
EARLY_INPUT_ifu_slice := $(BUILD)/ifu_slice/6_global.def

# A whole sign-off run reads each level's final DEF and GDS, and the top also
# the partitions' views and GDS.
$(foreach level,$(LEVELS),$(eval SIGNOFF_INPUTS_$(level) := $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds))
SIGNOFF_INPUTS_ifu_top += $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).typical.lib)

.PHONY: place final views pictures floorplan-checks ci-flow
place: $(foreach level,$(LEVELS),place-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))
floorplan-checks: $(foreach level,$(LEVELS),check-floorplan-$(level))
ci-flow: $(PHYS)/ifu_slice.global.checked
ci: ci-flow

# Each stage starts from the database of the one before, the first from the netlist.
flow_pairs := $(join $(addsuffix :,$(filter-out $(lastword $(FLOW_STAGES)),$(FLOW_STAGES))), \
  $(filter-out $(firstword $(FLOW_STAGES)),$(FLOW_STAGES)))
$(foreach pair,$(flow_pairs),$(eval previous_$(lastword $(subst :, ,$(pair))) := $(firstword $(subst :, ,$(pair)))))
flow_previous_of = $(if $(previous_$2),$(BUILD)/$1/$(previous_$2).odb,$(BUILD)/$1/synth.v)

# the router's own hooks that a stage sources, and the flow's own scripts
stage_hooks_11_detail_route = $(ROUTER_ROUTED_REPAIR)
stage_hooks_6_global = flow/spares.tcl

# The top's sensor exit window (Pauraque-IFU specification, section Sensor exit window):
# the plan counts the nets whose route guides cross each candidate box on the globally
# routed top, and the detailed route stage blocks the box that the settings hold, which
# must be the plan's first candidate.
WINDOW_SETTINGS := flow/sensor_window.toml
TOP_WINDOW := $(BUILD)/ifu_top/window
stage_inputs_ifu_top_11_detail_route = $(TOP_WINDOW)/window.tcl
stage_env_ifu_top_11_detail_route = WINDOW_TCL=$(TOP_WINDOW)/window.tcl

window_plan = python3 scripts/window_plan.py --settings $(WINDOW_SETTINGS) --def $(BUILD)/ifu_top/10_global_route.def \
  --guides $(BUILD)/ifu_top/10_global_route.guide --tech-lef $(TECH_LEF)

# the top's routed layout is held to the window too
flow_final_inputs_ifu_top = $(WINDOW_SETTINGS)
flow_final_args_ifu_top = --window $(WINDOW_SETTINGS)

.PHONY: window-plan window-check-bad
window-plan: $(TOP_WINDOW)/window.tcl

# The floorplan check must fail on the globally routed top, which the window's blockage
# does not hold yet. A failure that names no part of the window, such as an unreadable
# file, does not count.
window-check-bad: $(BUILD)/ifu_top/10_global_route.odb
	@mkdir -p $(PHYS)
	@if ( $(call flow_checks,ifu_top,$(BUILD)/ifu_top/10_global_route.def,$(PHYS)/ifu_top.no_window,--window $(WINDOW_SETTINGS)) ) \
	    > $(PHYS)/window_check_bad.log 2>&1; then \
	  cat $(PHYS)/window_check_bad.log; echo "window: the floorplan check passed the top without its window"; exit 1; \
	elif grep -E '^FAIL window' $(PHYS)/window_check_bad.log; then \
	  echo "window: the floorplan check fails on the top without its window, as it must"; \
	else cat $(PHYS)/window_check_bad.log; echo "window: the floorplan check fails on the top without its window, but not on the window"; exit 1; fi

$(TOP_WINDOW)/plan.key: FORCE | $(BUILD)/ifu_top/10_global_route.odb
	@mkdir -p $(TOP_WINDOW)
	@$(STAMP) $@ $(addprefix --file ,$(WINDOW_SETTINGS) scripts/window_plan.py scripts/check_bus_plan.py \
	  scripts/layout_files.py flow/window_slack.tcl $(BUILD)/ifu_top/10_global_route.odb \
	  $(BUILD)/ifu_top/10_global_route.def $(BUILD)/ifu_top/10_global_route.guide $(TECH_LEF) \
	  $(call flow_common,ifu_top)) --text '$(ROUTER_VERSION)'

$(TOP_WINDOW)/window.tcl: $(TOP_WINDOW)/plan.key
	$(window_plan) --out $(TOP_WINDOW)/geometry
	@echo "window slack: $(TOP_WINDOW)/slack.log"
	@$(call flow_env,ifu_top) STAGE_INPUT=$(BUILD)/ifu_top/10_global_route.odb \
	  WINDOW_NETS=$(TOP_WINDOW)/geometry/nets.txt WINDOW_SLACK=$(TOP_WINDOW)/slack.tsv \
	  $(ROUTER_RUN) flow/window_slack.tcl > $(TOP_WINDOW)/slack.log 2>&1 || \
	  { tail -30 $(TOP_WINDOW)/slack.log; exit 1; }
	$(window_plan) --slack $(TOP_WINDOW)/slack.tsv --require-first --out $(TOP_WINDOW)

define stage_rules
$(BUILD)/$1/$2.key: FORCE | $(call flow_previous_of,$1,$2) $(call flow_views,$1) $(BUILD)/$1/floorplan.tcl \
  $(stage_inputs_$1_$2)
	@$$(STAMP) $$@ $$(addprefix --file ,$(call flow_previous_of,$1,$2) flow/$2.tcl $(call flow_common,$1) \
	  $(stage_hooks_$2) $(stage_inputs_$1_$2)) \
	  --text '$$(ROUTER_VERSION)'

$(BUILD)/$1/$2.odb: $(BUILD)/$1/$2.key
	@mkdir -p $(BUILD)/$1/reports
	@echo "layout $1 $2: $(BUILD)/$1/$2.log"
	@$(call flow_env,$1) STAGE_INPUT=$(call flow_previous_of,$1,$2) $(stage_env_$1_$2) \
	  $$(ROUTER_RUN) flow/$2.tcl > $(BUILD)/$1/$2.log 2>&1 || { tail -30 $(BUILD)/$1/$2.log; exit 1; }
	@grep -E $(FLOW_SUMMARY) $(BUILD)/$1/$2.log || true
endef

define level_flow_rules
.PHONY: floorplan-$1 global-$1 place-$1 clock-$1 route-$1 final-$1 picture-$1 check-floorplan-$1
floorplan-$1: $(BUILD)/$1/4_power.odb
global-$1: $(BUILD)/$1/6_global.odb
place-$1: $(BUILD)/$1/$(PLACED_STAGE).odb $(PHYS)/$1.png $(PHYS)/$1.placed.checked
clock-$1: $(BUILD)/$1/9_clock.odb
route-$1: $(BUILD)/$1/11_detail_route.odb
final-$1: $(BUILD)/$1/final.def $(BUILD)/$1/final.gds $(PHYS)/$1.routed.png $(PHYS)/$1.final.checked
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

# the final database, DEF and netlist under the names that sign-off reads
$(BUILD)/$1/final.def: $(BUILD)/$1/$(FINAL_STAGE).odb
	cp $(BUILD)/$1/$(FINAL_STAGE).odb $(BUILD)/$1/final.odb
	cp $(BUILD)/$1/$(FINAL_STAGE).v $(BUILD)/$1/final.v
	cp $(BUILD)/$1/$(FINAL_STAGE).def $$@

# GDS: the DEF over the kit's cell layouts and the partitions' own GDS
$(BUILD)/$1/final.gds.key: FORCE | $(BUILD)/$1/final.def $(call flow_block_gds,$1)
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/final.def flow/gds.py $(KLAYOUT_TECH) \
	  $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1)) $(GDS_CELLS) $(call flow_block_gds,$1))

$(BUILD)/$1/final.gds: $(BUILD)/$1/final.gds.key
	@echo "gds $$@: $(BUILD)/$1/gds.log"
	@klayout -zz -r flow/gds.py -rd def=$(BUILD)/$1/final.def -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs="$(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1))" -rd cells="$(GDS_CELLS)" \
	  -rd blocks="$(call flow_block_gds,$1)" -rd empty='$(GDS_EMPTY)' -rd out=$$@ \
	  > $(BUILD)/$1/gds.log 2>&1 || { rm -f $$@; tail -20 $(BUILD)/$1/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/$1/gds.log

# pictures of the placed and the routed level
$(PHYS)/$1.png.key: FORCE | $(BUILD)/$1/$(PLACED_STAGE).odb
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/$(PLACED_STAGE).def flow/image.tcl $(call flow_lefs,$1) \
	  $(filter %.lef,$(call flow_views,$1)))

$(PHYS)/$1.png: $(PHYS)/$1.png.key
	@echo "picture $$@"
	@$(call flow_env,$1) IMAGE_DEF=$(BUILD)/$1/$(PLACED_STAGE).def IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(PHYS)/$1.png.log 2>&1 || \
	  { tail -20 $(PHYS)/$1.png.log; exit 1; }
	test -s $$@

$(PHYS)/$1.routed.png.key: FORCE | $(BUILD)/$1/final.def
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/final.def flow/image.tcl $(call flow_lefs,$1) \
	  $(filter %.lef,$(call flow_views,$1)))

$(PHYS)/$1.routed.png: $(PHYS)/$1.routed.png.key
	@echo "picture $$@"
	@$(call flow_env,$1) IMAGE_DEF=$(BUILD)/$1/final.def IMAGE_PNG=$$@ IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(PHYS)/$1.routed.png.log 2>&1 || \
	  { tail -20 $(PHYS)/$1.routed.png.log; exit 1; }
	test -s $$@

# floorplan and scan targets, utilization and Vt mix on the placed and the final DEF
$(PHYS)/$1.placed.key: FORCE | $(BUILD)/$1/$(PLACED_STAGE).odb
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/$(PLACED_STAGE).def $(BUILD)/$1/floorplan.json $(FLOW_PLAN) \
	  $(BUILD)/$1/spares.tsv \
	  $$(wildcard signoff/pending) \
	  $(FLOW_CHECKS) $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1)))

$(PHYS)/$1.placed.checked: $(PHYS)/$1.placed.key
	@$$(call flow_checks,$1,$(BUILD)/$1/$(PLACED_STAGE).def,$(PHYS)/$1.placed)
	touch $$@

$(PHYS)/$1.final.key: FORCE | $(BUILD)/$1/final.def
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/final.def $(BUILD)/$1/floorplan.json $(FLOW_PLAN) \
	  $(BUILD)/$1/spares.tsv \
	  $$(wildcard signoff/pending) $(flow_final_inputs_$1) \
	  $(FLOW_CHECKS) $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1)))

$(PHYS)/$1.final.checked: $(PHYS)/$1.final.key
	@$$(call flow_checks,$1,$(BUILD)/$1/final.def,$(PHYS)/$1.final,--routed $(flow_final_args_$1))
	touch $$@
endef

FLOW_CHECKS := scripts/layout_files.py scripts/check_floorplan.py scripts/utilization.py scripts/vt_share.py \
  scripts/floorplan_targets.toml scripts/check_spares.py
# The spares of a level against the plan and the record that global placement wrote
spare_check = python3 scripts/check_spares.py --level $1 --def $2 --record $(BUILD)/$1/spares.tsv --plan $(FLOW_PLAN) \
  --floorplan $(BUILD)/$1/floorplan.json --lef $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1))
# Every check runs, and the step fails if any does.
flow_checks = set -o pipefail; status=0; \
  python3 scripts/check_floorplan.py --level $1 --def $2 --plan $(FLOW_PLAN) \
    --targets scripts/floorplan_targets.toml --floorplan $(BUILD)/$1/floorplan.json --pending signoff/pending $4 \
    --lef $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1)) | tee $3.floorplan.txt || status=1; \
  python3 scripts/vt_share.py $2 | tee $3.vt.txt || status=1; \
  $(call spare_check,$1,$2) | tee $3.spares.txt || status=1; \
  test $$status -eq 0

$(foreach level,$(LEVELS),$(eval $(call level_flow_rules,$(level))))

# the placed level with its spares highlighted (make spare-pictures)
define spare_picture_rules
$(PHYS)/$1.spares.png.key: FORCE | $(BUILD)/$1/$(PLACED_STAGE).odb
	@mkdir -p $(PHYS)
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/$(PLACED_STAGE).def flow/spares_image.tcl $(call flow_lefs,$1) \
	  $(filter %.lef,$(call flow_views,$1)))

$(PHYS)/$1.spares.png: $(PHYS)/$1.spares.png.key
	@echo "picture $$@"
	@$(call flow_env,$1) IMAGE_DEF=$(BUILD)/$1/$(PLACED_STAGE).def IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/spares_image.tcl < /dev/null > $(PHYS)/$1.spares.png.log 2>&1 || \
	  { tail -20 $(PHYS)/$1.spares.png.log; exit 1; }
	test -s $$@
endef
$(foreach level,$(LEVELS),$(eval $(call spare_picture_rules,$(level))))
.PHONY: spare-pictures
spare-pictures: $(foreach level,$(LEVELS),$(PHYS)/$(level).spares.png)

# the spare check alone on each level's final DEF
define spare_check_rules
$(PHYS)/$1.spares.key: FORCE | $(BUILD)/$1/final.def
	@mkdir -p $(PHYS)
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/final.def $(BUILD)/$1/spares.tsv $(BUILD)/$1/floorplan.json \
	  $(FLOW_PLAN) scripts/check_spares.py scripts/layout_files.py scripts/utilization.py \
	  $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1)))

$(PHYS)/$1.spares.checked: $(PHYS)/$1.spares.key
	@set -o pipefail; $$(call spare_check,$1,$(BUILD)/$1/final.def) | tee $(PHYS)/$1.spares.txt
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call spare_check_rules,$(level))))

# The check must fail on a copy of the slice's final DEF with one spare input
# left open and one spare output on a signal net, with exactly those two
# faults. Exit code 1 is a failed check; any other stops the target.
SPARE_BAD := $(BUILD)/spare_bad
.PHONY: spare-check spare-check-bad
spare-check: $(foreach level,$(LEVELS),$(PHYS)/$(level).spares.checked)

spare-check-bad: $(BUILD)/ifu_slice/final.def
	@mkdir -p $(SPARE_BAD)
	python3 scripts/spare_faults.py --def $(BUILD)/ifu_slice/final.def --record $(BUILD)/ifu_slice/spares.tsv \
	  --lef $(call flow_lefs,ifu_slice) --out $(SPARE_BAD)/ifu_slice.def --expect $(SPARE_BAD)/expected.txt
	@$(call spare_check,ifu_slice,$(SPARE_BAD)/ifu_slice.def) > $(SPARE_BAD)/check.txt 2>&1; status=$$?; \
	sed -n 's/^fault: //p' $(SPARE_BAD)/check.txt | sort > $(SPARE_BAD)/found.txt; \
	sort $(SPARE_BAD)/expected.txt > $(SPARE_BAD)/expected.sorted; \
	if test $$status -eq 1 && cmp -s $(SPARE_BAD)/found.txt $(SPARE_BAD)/expected.sorted; then \
	  cat $(SPARE_BAD)/found.txt; echo "spare-check-bad: the check fails on exactly the two planted faults"; \
	else tail -20 $(SPARE_BAD)/check.txt; echo "spare-check-bad: exit $$status, faults found against planted:"; \
	  diff $(SPARE_BAD)/found.txt $(SPARE_BAD)/expected.sorted; exit 1; fi

# the slice in continuous integration, held to its targets after global placement
$(PHYS)/ifu_slice.global.key: FORCE | $(BUILD)/ifu_slice/6_global.odb
	@$(STAMP) $@ $(addprefix --file ,$(BUILD)/ifu_slice/6_global.def $(BUILD)/ifu_slice/floorplan.json \
	  $(BUILD)/ifu_slice/spares.tsv \
	  $(wildcard signoff/pending) \
	  $(FLOW_PLAN) $(FLOW_CHECKS) $(call flow_lefs,ifu_slice))

$(PHYS)/ifu_slice.global.checked: $(PHYS)/ifu_slice.global.key
	@$(call flow_checks,ifu_slice,$(BUILD)/ifu_slice/6_global.def,$(PHYS)/ifu_slice.global)
	touch $@

# partition views from the final database, one corner a session: the
# Liberty of each corner, and with the slow one the LEF, netlist and SPEF
VIEW_CORNERS := slow typical fast
# Width in um of the band along a partition's edges in which its abstract
# shows the real metal, so that the level above can reach the pins
ABSTRACT_BAND := 1.0
# cut layers of the partitions, as the kit's layer map streams them
ABSTRACT_CUTS := V1=21/0 V2=25/0 V3=35/0 V4=45/0 V5=55/0
define view_rules
$(BUILD)/$1/abstract/$2.key: FORCE | $(BUILD)/$1/$(FINAL_STAGE).odb $(BUILD)/$1/final.gds
	@$$(STAMP) $$@ $$(addprefix --file ,$(BUILD)/$1/$(FINAL_STAGE).odb $(BUILD)/$1/final.gds flow/abstract.tcl \
	  flow/common.tcl flow/abstract_pins.py $(call sdc_files,$1,func) $(SIGNOFF_SDC) $(call flow_libs,$1) \
	  $(TYPICAL_LIB_FILES)) --text '$$(ROUTER_VERSION) band=$(ABSTRACT_BAND) cuts=$(ABSTRACT_CUTS)'

$(BUILD)/$1/abstract/$1.$2.lib: $(BUILD)/$1/abstract/$2.key
	@echo "views $1 $2: $(BUILD)/$1/abstract/$2.log"
	@$(call flow_env,$1) RESULTS_DIR=$(BUILD)/$1/abstract REPORTS_DIR=$(BUILD)/$1/abstract \
	  STAGE_INPUT=$(BUILD)/$1/$(FINAL_STAGE).odb ABSTRACT_CORNER=$2 \
	  $$(ROUTER_RUN) flow/abstract.tcl > $(BUILD)/$1/abstract/$2.log 2>&1 || \
	  { tail -30 $(BUILD)/$1/abstract/$2.log; exit 1; }
	$$(if $$(filter slow,$2),python3 flow/abstract_pins.py $(BUILD)/$1/abstract/$1.lef \
	  $(BUILD)/$1/abstract/$1.exact.lef --band $(ABSTRACT_BAND) --gds $(BUILD)/$1/final.gds \
	  $(addprefix --cut ,$(ABSTRACT_CUTS)))
endef
$(foreach block,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(block),$(corner)))))
$(foreach block,$(PARTITIONS),$(foreach view,lef v spef, \
  $(eval $(BUILD)/$(block)/abstract/$(block).$(view): $(BUILD)/$(block)/abstract/$(block).slow.lib)))

define view_target
.PHONY: views-$1
views-$1: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$1/abstract/$1.$(corner).lib) \
  $(foreach view,lef v spef,$(BUILD)/$1/abstract/$1.$(view)) $(BUILD)/$1/final.gds
endef
$(foreach block,$(PARTITIONS),$(eval $(call view_target,$(block))))

# The stages' environment, for a session of one's own: eval "$(make -s flow-env-LEVEL)"
FLOW_VARIABLES := FLOW_DIR PLATFORM_DIR LEVEL RESULTS_DIR REPORTS_DIR FLOORPLAN_TCL NETLIST SDC LEFS \
  LIBS_SLOW LIBS_FAST LIBS_TYPICAL BLOCK_LEFS BLOCK_LIBS_SLOW BLOCK_LIBS_FAST
flow-env-%:
	@$(call flow_env,$*) bash -c 'for name in $(FLOW_VARIABLES); do printf "export %s=%q\n" $$name "$${!name}"; done'



# The pictures committed under doc/images, drawn from the final and placed
# layouts at a width that keeps them small: the routed top for the README, the
# placed top, which shows the sensor keep-out and the units in the bands, and
# the routed slice.
doc_image = $(call flow_env,$1) IMAGE_DEF=$2 IMAGE_PNG=$3 IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/image.tcl > $(PHYS)/$(notdir $3).log 2>&1 || \
  { tail -20 $(PHYS)/$(notdir $3).log; exit 1; }

# the top around the sensor window, with the nets whose route guides crossed it before it was blocked
.PHONY: window-image
window-image: $(BUILD)/ifu_top/final.def $(TOP_WINDOW)/window.tcl
	@mkdir -p $(PHYS)
	@$(call flow_env,ifu_top) IMAGE_DEF=$(BUILD)/ifu_top/final.def IMAGE_PNG=doc/images/ifu_top_window.png IMAGE_WIDTH=600 \
	  WINDOW_TCL=$(TOP_WINDOW)/window.tcl WINDOW_NETS=$(TOP_WINDOW)/window_nets.txt \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/window_image.tcl < /dev/null \
	  > $(PHYS)/window_image.log 2>&1 || { tail -20 $(PHYS)/window_image.log; exit 1; }
	test -s doc/images/ifu_top_window.png

.PHONY: doc-images
doc-images: final-ifu_top final-ifu_slice
	@$(call doc_image,ifu_top,$(BUILD)/ifu_top/final.def,doc/images/ifu_top_routed.png)
	@$(call doc_image,ifu_top,$(BUILD)/ifu_top/$(PLACED_STAGE).def,doc/images/ifu_top_placed.png)
	@$(call doc_image,ifu_slice,$(BUILD)/ifu_slice/final.def,doc/images/ifu_slice_routed.png)
	@$(call flow_env,ifu_top) IMAGE_DEF=$(BUILD)/ifu_top/$(PLACED_STAGE).def IMAGE_PNG=doc/images/ifu_top_spares.png \
	  IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/spares_image.tcl < /dev/null \
	  > $(PHYS)/ifu_top_spares.png.log 2>&1 || { tail -20 $(PHYS)/ifu_top_spares.png.log; exit 1; }
