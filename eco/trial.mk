# Metal-only trials on the routed levels: a patched copy of the
# sources and its resynthesis, the spares picked against the routed level, the
# change made by those spares and metal alone, and the changed level's GDS

TRIAL := $(BUILD)/trial
# The top's trial (eco/top_trial.patch, flow/trial_ifu_top.tcl, signoff/ifu_top_trial.toml)
# changes the routed top of release 2.0 and runs at that release's commit, 65c3250. The slice
# of release 2.1 is the slice of 2.0, so its trial still runs here.
TRIAL_LEVELS := ifu_slice
# what the patches may change: sources, benches, the model and its tests
TRIAL_COPIED := rtl tb model tests/test_model.py tests/cases
trial_patch_ifu_slice := eco/slice_trial.patch

trial_rtl_files = $(shell python3 scripts/rtl_files.py $1 --dir $(TRIAL)/$1/src/rtl \
  $(addprefix --stop ,$(BLACKBOXES_$1)))
trial_synth_inputs = $(call trial_rtl_files,$1) $(filter-out $(call rtl_files,$1),$(call synth_inputs,$1)) \
  tools/trial.mk
trial_env = $(call flow_env,$1) RESULTS_DIR=$(TRIAL)/$1 REPORTS_DIR=$(TRIAL)/$1/reports \
  TRIAL_CHANGE=flow/trial_$1.tcl TRIAL_PLAN=$(TRIAL)/$1/plan.tcl
trial_inputs = $(BUILD)/$1/final.odb flow/trial.tcl flow/trial_$1.tcl $(call flow_common,$1)

define trial_rules
.PHONY: trial-src-$1 trial-plan-$1 trial-final-$1
trial-src-$1: $(TRIAL)/$1/src.done
trial-plan-$1: $(TRIAL)/$1/plan.tcl
trial-final-$1: $(TRIAL)/$1/final.def $(TRIAL)/$1/final.gds

# the patched copy
$(TRIAL)/$1/src.key: FORCE
	@mkdir -p $(TRIAL)/$1
	@$$(STAMP) $$@ $$(addprefix --file ,$(trial_patch_$1) $$(sort $$(shell find $(TRIAL_COPIED) -type f)))

$(TRIAL)/$1/src.done: $(TRIAL)/$1/src.key
	@rm -rf $(TRIAL)/$1/src && mkdir -p $(TRIAL)/$1/src
	@cp -r --parents $(TRIAL_COPIED) $(TRIAL)/$1/src/
	@echo "trial: $(trial_patch_$1) onto $(TRIAL)/$1/src"
	@patch -p1 -d $(TRIAL)/$1/src --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < $(trial_patch_$1) > $(TRIAL)/$1/patch.log 2>&1 || \
	  { cat $(TRIAL)/$1/patch.log; echo "trial: $(trial_patch_$1) does not apply to the source"; exit 1; }
	@touch $$@

# resynthesis (tools/trial.mk), which sign-off's equivalence check takes as the netlist
$(TRIAL)/$1/synth.key: FORCE | $(TRIAL)/$1/src.done
	@$$(STAMP) $$@ $$(addprefix --file ,$$(call trial_synth_inputs,$1)) --text '$$(call trial_synth_settings,$1)'

# the spares picked against the routed level, and the estimate
$(BUILD)/$1/final.odb: $(BUILD)/$1/final.def ;

$(TRIAL)/$1/plan.key: FORCE | $(BUILD)/$1/final.odb
	@mkdir -p $(TRIAL)/$1/reports
	@$$(STAMP) $$@ $$(addprefix --file ,$(call trial_inputs,$1) flow/trial_1_plan.tcl) --text '$$(ROUTER_VERSION)'

$(TRIAL)/$1/plan.tcl: $(TRIAL)/$1/plan.key
	@echo "trial plan of $1: $(TRIAL)/$1/1_plan.log"
	@$(call trial_env,$1) STAGE_INPUT=$(BUILD)/$1/final.odb $$(ROUTER_RUN) flow/trial_1_plan.tcl \
	  > $(TRIAL)/$1/1_plan.log 2>&1 || { tail -30 $(TRIAL)/$1/1_plan.log; exit 1; }
	@cat $(TRIAL)/$1/estimate.txt

# the change on the routed database
$(TRIAL)/$1/2_route.key: FORCE | $(TRIAL)/$1/plan.tcl
	@$$(STAMP) $$@ $$(addprefix --file ,$(call trial_inputs,$1) $(TRIAL)/$1/plan.tcl flow/trial_2_route.tcl) \
	  --text '$$(ROUTER_VERSION)'

$(TRIAL)/$1/2_route.odb: $(TRIAL)/$1/2_route.key
	@echo "trial change of $1: $(TRIAL)/$1/2_route.log"
	@$(call trial_env,$1) STAGE_INPUT=$(BUILD)/$1/final.odb $$(ROUTER_RUN) flow/trial_2_route.tcl \
	  > $(TRIAL)/$1/2_route.log 2>&1 || { tail -30 $(TRIAL)/$1/2_route.log; exit 1; }
	@grep -E '^(trial|timing|hold|clock)' $(TRIAL)/$1/2_route.log || true

$(TRIAL)/$1/final.def: $(TRIAL)/$1/2_route.odb
	cp $(TRIAL)/$1/2_route.odb $(TRIAL)/$1/final.odb
	cp $(TRIAL)/$1/2_route.v $(TRIAL)/$1/final.v
	cp $(TRIAL)/$1/2_route.def $$@

$(TRIAL)/$1/final.gds.key: FORCE | $(TRIAL)/$1/final.def $(call flow_block_gds,$1)
	@$$(STAMP) $$@ $$(addprefix --file ,$(TRIAL)/$1/final.def flow/gds.py $(KLAYOUT_TECH) \
	  $(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1)) $(GDS_CELLS) $(call flow_block_gds,$1))

$(TRIAL)/$1/final.gds: $(TRIAL)/$1/final.gds.key
	@echo "gds $$@: $(TRIAL)/$1/gds.log"
	@klayout -zz -r flow/gds.py -rd def=$(TRIAL)/$1/final.def -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs="$(call flow_lefs,$1) $(filter %.lef,$(call flow_views,$1))" -rd cells="$(GDS_CELLS)" \
	  -rd blocks="$(call flow_block_gds,$1)" -rd empty='$(GDS_EMPTY)' -rd out=$$@ \
	  > $(TRIAL)/$1/gds.log 2>&1 || { rm -f $$@; tail -20 $(TRIAL)/$1/gds.log; exit 1; }
	@grep '^gds:' $(TRIAL)/$1/gds.log
endef
$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_rules,$(level))))

include tools/trial.mk

# whole sign-off of the changed levels
.PHONY: signoff-ifu_slice_trial
signoff-ifu_slice_trial: $(TRIAL)/ifu_slice/final.def $(TRIAL)/ifu_slice/final.gds $(TRIAL)/ifu_slice/synth.v
	$(SIGNOFF) run signoff/ifu_slice_trial.toml -j $(THREADS) --out $(BUILD)/signoff_full/ifu_slice_trial

# The spare check on each changed level, told which spares the trial used, must
# pass. Told nothing, it must fail on exactly the used spares, and so must it on
# the level before the change, told the same spares.
define trial_spare_rules
.PHONY: trial-spare-check-$1
trial-spare-check-$1: $(TRIAL)/$1/final.def
	@set -o pipefail; $(call spare_check,$1,$(TRIAL)/$1/final.def) --used $(TRIAL)/$1/used_spares.txt \
	  | tee $(TRIAL)/$1/spares.txt
	@$(call spare_check,$1,$(TRIAL)/$1/final.def) > $(TRIAL)/$1/spares_untold.txt 2>&1; status=$$$$?; \
	sed -n 's/^fault: \([^/ ]*\).*/\1/p' $(TRIAL)/$1/spares_untold.txt | sort -u > $(TRIAL)/$1/spares_faulted.txt; \
	grep -v '^#' $(TRIAL)/$1/used_spares.txt | sort -u > $(TRIAL)/$1/spares_used.txt; \
	if test $$$$status -eq 1 && cmp -s $(TRIAL)/$1/spares_faulted.txt $(TRIAL)/$1/spares_used.txt; then \
	  echo "trial-spare-check: $1 told nothing fails on exactly its $$$$(wc -l < $(TRIAL)/$1/spares_used.txt) used spares"; \
	else tail -20 $(TRIAL)/$1/spares_untold.txt; \
	  echo "trial-spare-check: $1 told nothing, exit $$$$status, spares faulted against those used:"; \
	  diff $(TRIAL)/$1/spares_faulted.txt $(TRIAL)/$1/spares_used.txt; exit 1; fi
	@$(call spare_check,$1,$(BUILD)/$1/final.def) --used $(TRIAL)/$1/used_spares.txt \
	  > $(TRIAL)/$1/spares_before.txt 2>&1; status=$$$$?; \
	sed -n 's/^fault: \([^/ ]*\) is listed as used, but its output drives nothing$$$$/\1/p' \
	  $(TRIAL)/$1/spares_before.txt | sort -u > $(TRIAL)/$1/spares_idle.txt; \
	if test $$$$status -eq 1 && cmp -s $(TRIAL)/$1/spares_idle.txt $(TRIAL)/$1/spares_used.txt \
	    && test $$$$(grep -c '^fault:' $(TRIAL)/$1/spares_before.txt) -eq $$$$(wc -l < $(TRIAL)/$1/spares_used.txt); then \
	  echo "trial-spare-check: $1 before the change, told the used spares, fails on each of them"; \
	else tail -20 $(TRIAL)/$1/spares_before.txt; \
	  echo "trial-spare-check: $1 before the change, exit $$$$status, idle spares against those used:"; \
	  diff $(TRIAL)/$1/spares_idle.txt $(TRIAL)/$1/spares_used.txt; exit 1; fi
endef
$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_spare_rules,$(level))))

.PHONY: trial-spare-check
trial-spare-check: $(foreach level,$(TRIAL_LEVELS),trial-spare-check-$(level))
