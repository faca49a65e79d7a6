# The ECO of release 1.1 on the released top: the patched copy of the sources,
# its resynthesis, the plan of the change against the routed top, the ECO
# stages on the routed database, and the ECO'd top's GDS

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/ifu_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# what the patches may change: sources, benches, the model and its tests
ECO_COPIED := rtl tb model tests/test_model.py tests/cases
ECO_STAGES := 1_insert 2_repair 3_final
ECO_START := $(BUILD)/ifu_top/final.odb

# the released database is copied beside its DEF by the top's last stage
$(ECO_START): $(BUILD)/ifu_top/final.def ;

eco_rtl_files = $(shell python3 scripts/rtl_files.py ifu_top --dir $(ECO_SRC)/rtl \
  $(addprefix --stop ,$(BLACKBOXES_ifu_top)))
eco_synth_inputs = $(eco_rtl_files) $(filter-out $(call rtl_files,ifu_top),$(call synth_inputs,ifu_top)) tools/eco.mk

.PHONY: eco-src eco-synth eco-plan eco-final
eco-src: $(ECO)/src.done
eco-synth: $(ECO_TOP)/synth.v
eco-plan: $(ECO_TOP)/plan.json
eco-final: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds

# the patched copy
$(ECO)/src.key: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ $(addprefix --file ,$(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f)))

$(ECO)/src.done: $(ECO)/src.key
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch onto $(ECO_SRC)"; \
	  patch -p1 -d $(ECO_SRC) --forward --batch --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO)/patch.log 2>&1 \
	    || { cat $(ECO)/patch.log; echo "eco: $$patch does not apply to the released files"; exit 1; }; \
	done
	@touch $@

# resynthesis (tools/eco.mk)
$(ECO_TOP)/synth.key: FORCE | $(ECO)/src.done
	@mkdir -p $(ECO_TOP)
	@$(STAMP) $@ $(addprefix --file ,$(eco_synth_inputs)) --text '$(eco_synth_settings)'

# the change against the routed top, and its estimate
ECO_PLAN_LEFS = $(call macro_lefs,ifu_top) $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef)
$(ECO_TOP)/plan.key: FORCE | $(ECO_TOP)/synth.v $(BUILD)/ifu_top/final.def
	@$(STAMP) $@ $(addprefix --file ,$(ECO_TOP)/synth.v $(BUILD)/ifu_top/final.v $(BUILD)/ifu_top/final.def \
	  scripts/eco_plan.py $(SLOW_LIB_FILES) $(ECO_PLAN_LEFS))

$(ECO_TOP)/plan.json: $(ECO_TOP)/plan.key
	python3 scripts/eco_plan.py --released $(BUILD)/ifu_top/final.v --patched $(ECO_TOP)/synth.v \
	  --def $(BUILD)/ifu_top/final.def --lib $(SLOW_LIB_FILES) --lef $(ECO_PLAN_LEFS) --ignore-port 'scan_out*' \
	  --plan $@ --tcl $(ECO_TOP)/plan.tcl --report $(ECO_TOP)/estimate.txt

# ECO stages on the routed top, each from the database of the one before
eco_previous_1_insert := $(ECO_START)
eco_previous_2_repair := $(ECO_TOP)/1_insert.odb
eco_previous_3_final := $(ECO_TOP)/2_repair.odb
eco_env = $(call flow_env,ifu_top) RESULTS_DIR=$(ECO_TOP) REPORTS_DIR=$(ECO_TOP)/reports \
  ECO_PLAN=$(ECO_TOP)/plan.tcl

define eco_stage_rules
$(ECO_TOP)/$1.key: FORCE | $(eco_previous_$1) $(ECO_TOP)/plan.json
	@$$(STAMP) $$@ $$(addprefix --file ,$(eco_previous_$1) $(ECO_TOP)/plan.json flow/eco_$1.tcl flow/eco.tcl \
	  $(call flow_common,ifu_top)) --text '$$(ROUTER_VERSION)'

$(ECO_TOP)/$1.odb: $(ECO_TOP)/$1.key
	@mkdir -p $(ECO_TOP)/reports
	@echo "eco $1: $(ECO_TOP)/$1.log"
	@$(eco_env) STAGE_INPUT=$(eco_previous_$1) $$(ROUTER_RUN) flow/eco_$1.tcl > $(ECO_TOP)/$1.log 2>&1 || \
	  { tail -30 $(ECO_TOP)/$1.log; exit 1; }
	@grep -E '^(eco|timing|hold|route)' $(ECO_TOP)/$1.log || true
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage_rules,$(stage))))

$(ECO_TOP)/final.def: $(ECO_TOP)/3_final.odb
	cp $(ECO_TOP)/3_final.odb $(ECO_TOP)/final.odb
	cp $(ECO_TOP)/3_final.v $(ECO_TOP)/final.v
	cp $(ECO_TOP)/3_final.def $@

$(ECO_TOP)/final.gds.key: FORCE | $(ECO_TOP)/final.def $(call flow_block_gds,ifu_top)
	@$(STAMP) $@ $(addprefix --file ,$(ECO_TOP)/final.def flow/gds.py $(KLAYOUT_TECH) \
	  $(call flow_lefs,ifu_top) $(filter %.lef,$(call flow_views,ifu_top)) $(GDS_CELLS) $(call flow_block_gds,ifu_top))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.gds.key
	@echo "gds $@: $(ECO_TOP)/gds.log"
	@klayout -zz -r flow/gds.py -rd def=$(ECO_TOP)/final.def -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs="$(call flow_lefs,ifu_top) $(filter %.lef,$(call flow_views,ifu_top))" -rd cells="$(GDS_CELLS)" \
	  -rd blocks="$(call flow_block_gds,ifu_top)" -rd empty='$(GDS_EMPTY)' -rd out=$@ \
	  > $(ECO_TOP)/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_TOP)/gds.log; exit 1; }
	@grep '^gds:' $(ECO_TOP)/gds.log

include tools/eco.mk

# whole sign-off of the ECO'd top
.PHONY: signoff-ifu_top_eco own-checks-eco
signoff-ifu_top_eco: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO)/src.done \
  $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).typical.lib)
	$(SIGNOFF) run signoff/ifu_top_eco.toml -j $(THREADS) --out $(BUILD)/signoff_full/ifu_top_eco

# the own checks on the ECO'd top: floorplan and Vt targets, the reset simulation
# of the patched RTL, flat timing and the bus plan with the ECO'd top's sign-off
# extraction, and scan shift through its netlist
ECO_PHYS := $(ECO)/phys
ECO_TOP_CHECKS := TOP_RESULTS=$(ECO_TOP) TOP_RUN=$(BUILD)/signoff_full/ifu_top_eco FLAT_TOP_STAGE=final \
  FLAT=$(ECO)/flat BUSPLAN=$(ECO)/busplan

$(ECO_PHYS)/ifu_top.final.key: FORCE | $(ECO_TOP)/final.def
	@mkdir -p $(ECO_PHYS)
	@$(STAMP) $@ $(addprefix --file ,$(ECO_TOP)/final.def $(BUILD)/ifu_top/floorplan.json $(FLOW_PLAN) \
	  $(wildcard signoff/pending) $(FLOW_CHECKS) $(call flow_lefs,ifu_top) $(filter %.lef,$(call flow_views,ifu_top)))

$(ECO_PHYS)/ifu_top.final.checked: $(ECO_PHYS)/ifu_top.final.key
	@$(call flow_checks,ifu_top,$(ECO_TOP)/final.def,$(ECO_PHYS)/ifu_top.final,--routed)
	touch $@

own-checks-eco: final-ifu_slice final-ifu_dispatch eco-final $(ECO_PHYS)/ifu_top.final.checked $(ECO)/src.done
	$(MAKE) reset-xcheck XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_OUT=$(ECO)/xcheck
	$(MAKE) flat-timing bus-plan $(ECO_TOP_CHECKS)
	$(MAKE) scan-shift SCAN_STAGE=final SCAN_NETLIST_ifu_top=$(ECO_TOP)/final.v SCAN_OUT=$(ECO)/scan

# the picture of the ECO'd top around the AXI block's fence, committed under doc/images
.PHONY: eco-image
eco-image: $(ECO_TOP)/final.def
	@mkdir -p $(ECO_PHYS)
	@$(call flow_env,ifu_top) IMAGE_DEF=$(ECO_TOP)/final.def IMAGE_PNG=doc/images/ifu_top_eco_cells.png IMAGE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/eco_image.tcl < /dev/null \
	  > $(ECO_PHYS)/eco_image.log 2>&1 || { tail -20 $(ECO_PHYS)/eco_image.log; exit 1; }
	test -s doc/images/ifu_top_eco_cells.png
