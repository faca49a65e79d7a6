# The ECO of release 1.2 on the top of release 1.1: the sensor's exit window, a metal-only
# change. The plan counts the nets that cross each candidate box and their slack, the ECO
# stage blocks the window and routes those nets again, and the top of release 1.2 gets its
# GDS, its whole sign-off run and the own checks.

WINDOW := $(BUILD)/window
WINDOW_TOP := $(WINDOW)/ifu_top
WINDOW_PLAN := $(WINDOW_TOP)/plan
WINDOW_SETTINGS := eco/sensor_window.toml
# the routed top of release 1.1
WINDOW_START_DB := $(ECO_TOP)/final.odb
WINDOW_START_DEF := $(ECO_TOP)/final.def
WINDOW_RUN := $(BUILD)/signoff_full/ifu_top_window

# the database of release 1.1 is copied beside its DEF
$(WINDOW_START_DB): $(WINDOW_START_DEF) ;

window_plan = python3 scripts/window_plan.py --settings $(WINDOW_SETTINGS) --def $(WINDOW_START_DEF) \
  --tech-lef $(TECH_LEF)
window_env = $(call flow_env,ifu_top) RESULTS_DIR=$(WINDOW_TOP) REPORTS_DIR=$(WINDOW_TOP)/reports \
  NETLIST=$(ECO_TOP)/synth.v

.PHONY: window-plan window-final signoff-ifu_top_window own-checks-window window-ci window-check-bad
window-plan: $(WINDOW_PLAN)/window.tcl
window-final: $(WINDOW_TOP)/final.def $(WINDOW_TOP)/final.gds

# the plan: candidates by their nets, the slack through those nets, and the ranking
$(WINDOW_PLAN)/plan.key: FORCE | $(WINDOW_START_DEF) $(WINDOW_START_DB)
	@mkdir -p $(WINDOW_PLAN)
	@$(STAMP) $@ $(addprefix --file ,$(WINDOW_SETTINGS) scripts/window_plan.py scripts/check_bus_plan.py \
	  scripts/layout_files.py flow/window_slack.tcl $(WINDOW_START_DEF) $(WINDOW_START_DB) $(TECH_LEF) \
	  $(call flow_common,ifu_top)) --text '$(ROUTER_VERSION)'

$(WINDOW_PLAN)/window.tcl: $(WINDOW_PLAN)/plan.key
	@mkdir -p $(WINDOW_TOP)/reports
	$(window_plan) --out $(WINDOW_PLAN)/geometry
	@echo "window slack: $(WINDOW_PLAN)/slack.log"
	@$(window_env) STAGE_INPUT=$(WINDOW_START_DB) WINDOW_NETS=$(WINDOW_PLAN)/geometry/nets.txt \
	  WINDOW_SLACK=$(WINDOW_PLAN)/slack.tsv $(ROUTER_RUN) flow/window_slack.tcl > $(WINDOW_PLAN)/slack.log 2>&1 || \
	  { tail -30 $(WINDOW_PLAN)/slack.log; exit 1; }
	$(window_plan) --slack $(WINDOW_PLAN)/slack.tsv --out $(WINDOW_PLAN)

# the ECO stage on the routed database of release 1.1
$(WINDOW_TOP)/1_route.key: FORCE | $(WINDOW_START_DB) $(WINDOW_PLAN)/window.tcl
	@$(STAMP) $@ $(addprefix --file ,$(WINDOW_START_DB) $(WINDOW_PLAN)/window.tcl flow/window_1_route.tcl \
	  $(call flow_common,ifu_top)) --text '$(ROUTER_VERSION)'

$(WINDOW_TOP)/1_route.odb: $(WINDOW_TOP)/1_route.key
	@mkdir -p $(WINDOW_TOP)/reports
	@echo "window 1_route: $(WINDOW_TOP)/1_route.log"
	@$(window_env) STAGE_INPUT=$(WINDOW_START_DB) WINDOW_TCL=$(WINDOW_PLAN)/window.tcl \
	  $(ROUTER_RUN) flow/window_1_route.tcl > $(WINDOW_TOP)/1_route.log 2>&1 || \
	  { rm -f $@; tail -30 $(WINDOW_TOP)/1_route.log; exit 1; }
	@grep -E '^(window|timing|hold)' $(WINDOW_TOP)/1_route.log || true

$(WINDOW_TOP)/final.def: $(WINDOW_TOP)/1_route.odb
	cp $(WINDOW_TOP)/1_route.odb $(WINDOW_TOP)/final.odb
	cp $(WINDOW_TOP)/1_route.v $(WINDOW_TOP)/final.v
	cp $(WINDOW_TOP)/1_route.def $@

$(WINDOW_TOP)/final.gds.key: FORCE | $(WINDOW_TOP)/final.def $(call flow_block_gds,ifu_top)
	@$(STAMP) $@ $(addprefix --file ,$(WINDOW_TOP)/final.def flow/gds.py $(KLAYOUT_TECH) \
	  $(call flow_lefs,ifu_top) $(filter %.lef,$(call flow_views,ifu_top)) $(GDS_CELLS) $(call flow_block_gds,ifu_top))

$(WINDOW_TOP)/final.gds: $(WINDOW_TOP)/final.gds.key
	@echo "gds $@: $(WINDOW_TOP)/gds.log"
	@klayout -zz -r flow/gds.py -rd def=$(WINDOW_TOP)/final.def -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs="$(call flow_lefs,ifu_top) $(filter %.lef,$(call flow_views,ifu_top))" -rd cells="$(GDS_CELLS)" \
	  -rd blocks="$(call flow_block_gds,ifu_top)" -rd empty='$(GDS_EMPTY)' -rd out=$@ \
	  > $(WINDOW_TOP)/gds.log 2>&1 || { rm -f $@; tail -20 $(WINDOW_TOP)/gds.log; exit 1; }
	@grep '^gds:' $(WINDOW_TOP)/gds.log

# whole sign-off of the top of release 1.2
signoff-ifu_top_window: $(WINDOW_TOP)/final.def $(WINDOW_TOP)/final.gds $(ECO)/src.done \
  $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).typical.lib)
	$(SIGNOFF) run signoff/ifu_top_window.toml -j $(THREADS) --out $(WINDOW_RUN)

# the own checks on the top of release 1.2: floorplan and Vt targets with the window, the
# reset simulation of the patched RTL, flat timing and the bus plan with this top's sign-off
# extraction, and scan shift through its netlist
WINDOW_PHYS := $(WINDOW)/phys
WINDOW_TOP_CHECKS := TOP_RESULTS=$(WINDOW_TOP) TOP_RUN=$(WINDOW_RUN) FLAT_TOP_STAGE=final \
  FLAT=$(WINDOW)/flat BUSPLAN=$(WINDOW)/busplan BUSPLAN_WINDOW=$(WINDOW_SETTINGS) BUSPLAN_BEFORE=$(WINDOW_START_DEF)

$(WINDOW_PHYS)/ifu_top.final.key: FORCE | $(WINDOW_TOP)/final.def
	@mkdir -p $(WINDOW_PHYS)
	@$(STAMP) $@ $(addprefix --file ,$(WINDOW_TOP)/final.def $(BUILD)/ifu_top/floorplan.json $(FLOW_PLAN) \
	  $(WINDOW_SETTINGS) $(wildcard signoff/pending) $(FLOW_CHECKS) $(call flow_lefs,ifu_top) \
	  $(filter %.lef,$(call flow_views,ifu_top)))

$(WINDOW_PHYS)/ifu_top.final.checked: $(WINDOW_PHYS)/ifu_top.final.key
	@$(call flow_checks,ifu_top,$(WINDOW_TOP)/final.def,$(WINDOW_PHYS)/ifu_top.final,--routed --window $(WINDOW_SETTINGS))
	touch $@

own-checks-window: final-ifu_slice final-ifu_dispatch window-final $(WINDOW_PHYS)/ifu_top.final.checked $(ECO)/src.done
	$(MAKE) reset-xcheck XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_OUT=$(WINDOW)/xcheck
	$(MAKE) flat-timing bus-plan $(WINDOW_TOP_CHECKS)
	$(MAKE) scan-shift SCAN_STAGE=final SCAN_NETLIST_ifu_top=$(WINDOW_TOP)/final.v SCAN_OUT=$(WINDOW)/scan

# The floorplan check must fail on the top of release 1.1, which has no window. A failure
# that names no part of the window, such as an unreadable file, does not count.
window-check-bad: $(ECO_TOP)/final.def
	@mkdir -p $(WINDOW_PHYS)
	@if ( $(call flow_checks,ifu_top,$(ECO_TOP)/final.def,$(WINDOW_PHYS)/ifu_top_1_1.final,--routed --window $(WINDOW_SETTINGS)) ) \
	    > $(WINDOW_PHYS)/check_bad.log 2>&1; then \
	  cat $(WINDOW_PHYS)/check_bad.log; echo "window: the floorplan check passed the top of release 1.1"; exit 1; \
	elif grep -E '^FAIL window' $(WINDOW_PHYS)/check_bad.log; then \
	  echo "window: the floorplan check fails on the top of release 1.1, as it must"; \
	else cat $(WINDOW_PHYS)/check_bad.log; echo "window: the floorplan check fails on the top of release 1.1, but not on the window"; exit 1; fi

# checks of every landing: the configuration of the top of release 1.2 and its design
window-ci: $(ECO)/src.done
	$(SIGNOFF) run signoff/ifu_top_window.toml -j $(THREADS) --only lock,design --out $(WINDOW)/quick

# the picture of the top of release 1.2 around the window, committed under doc/images
.PHONY: window-image
window-image: $(WINDOW_TOP)/final.def $(WINDOW_PLAN)/window.tcl
	@mkdir -p $(WINDOW_PHYS)
	@$(call flow_env,ifu_top) IMAGE_DEF=$(WINDOW_TOP)/final.def IMAGE_PNG=doc/images/ifu_top_window.png IMAGE_WIDTH=600 \
	  WINDOW_TCL=$(WINDOW_PLAN)/window.tcl WINDOW_NETS=$(WINDOW_PLAN)/window_nets.txt \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/window_image.tcl < /dev/null \
	  > $(WINDOW_PHYS)/window_image.log 2>&1 || { tail -20 $(WINDOW_PHYS)/window_image.log; exit 1; }
	test -s doc/images/ifu_top_window.png
