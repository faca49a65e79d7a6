# Hand-off views of every level for the chip, from the final databases: GDS,
# LEF, Liberty at three corners, netlist, SPEF, SDC of each mode and a manifest

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_CORNERS := slow typical fast
# Shift-mode views serve the chip's scan timing, at its two sign-off corners.
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typical = $(TYPICAL_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)

# Cut layers of the band along the pins' edges: the partitions route up to
# M6, the top up to M7.
HANDOFF_CUTS_ifu_slice := $(ABSTRACT_CUTS)
HANDOFF_CUTS_ifu_dispatch := $(ABSTRACT_CUTS)
HANDOFF_CUTS_ifu_top := $(ABSTRACT_CUTS) V6=65/0 V7=75/0

# The top's M9 holds only its supply straps, which the chip's grid joins.
HANDOFF_OPEN_ifu_top := M9

# The chip places its sensor in the top's keep-out and wires it there, on the
# layers that the final DEF blocks over it.
HANDOFF_KEEPOUT_ifu_top := M1 M2 M3

# The sensor's wires leave the keep-out through the exit window, which is open
# on the layers that the window's settings list for the LEF.
HANDOFF_WINDOW_ifu_top := flow/sensor_window.toml

handoff_source = $(or $(HANDOFF_SOURCE_$1),$(BUILD)/$1)
handoff_stage = $(or $(HANDOFF_STAGE_$1),$(FINAL_STAGE))
handoff_run = $(or $(HANDOFF_RUN_$1),$1)
HANDOFF_RUNS := $(HANDOFF)/runs
HANDOFF_CONFIGS := $(HANDOFF)/configs

.PHONY: handoff handoff-checks handoff-checks-bad handoff-runs budget-registers budget-registers-bad
handoff-runs:
	@rm -rf $(HANDOFF_RUNS) $(HANDOFF_CONFIGS) && mkdir -p $(HANDOFF_RUNS) $(HANDOFF_CONFIGS)
	@$(foreach level,$(LEVELS),ln -s $(abspath $(SIGNOFF_RUNS)/$(call handoff_run,$(level))) $(HANDOFF_RUNS)/$(level) && \
	  ln -s $(abspath signoff/$(call handoff_run,$(level)).toml) $(HANDOFF_CONFIGS)/$(level).toml &&) true

handoff_block_libs = $(foreach block,$(BLACKBOXES_$1),$(HANDOFF)/$(block)/$(block).$2.lib)
handoff_block_lefs = $(foreach block,$(BLACKBOXES_$1),$(HANDOFF)/$(block)/$(block).lef)
handoff_block_gds = $(foreach block,$(BLACKBOXES_$1),$(HANDOFF)/$(block)/$(block).gds)
handoff_files = $(addprefix $(HANDOFF)/$1/$1,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib \
  .$(corner).spef) $(foreach corner,$(HANDOFF_SHIFT_CORNERS),.shift.$(corner).lib) $(foreach mode,$(MODES),.$(mode).sdc))

# The flow's environment on the hand-off copy of the database, with the
# partitions' hand-off timing views; $2 names the session's report folder.
handoff_env = $(call flow_env,$1) RESULTS_DIR=$(HANDOFF_WORK)/$1 REPORTS_DIR=$(HANDOFF_WORK)/$1/$2 \
  FLOORPLAN_TCL=$(HANDOFF_WORK)/$1/floorplan.tcl STAGE_INPUT=$(HANDOFF_WORK)/$1/final.odb \
  BLOCK_LIBS_SLOW="$(call handoff_block_libs,$1,slow)" BLOCK_LIBS_TYPICAL="$(call handoff_block_libs,$1,typical)" \
  BLOCK_LIBS_FAST="$(call handoff_block_libs,$1,fast)"

# The opening of a level's abstract $2 from its exact abstract $3, with the
# window's settings $4 where the level has a window
handoff_lef = $(if $(HANDOFF_OPEN_$1)$(HANDOFF_KEEPOUT_$1),python3 scripts/handoff_lef.py $2 $3 \
  $(addprefix --open ,$(HANDOFF_OPEN_$1)) $(if $(HANDOFF_KEEPOUT_$1),--def $(HANDOFF_WORK)/$1/final.def \
  $(addprefix --keepout ,$(HANDOFF_KEEPOUT_$1))) $(addprefix --window ,$4))

define handoff_level_rules
# copy of the final database, taken only while it equals the last stage's
$(HANDOFF_WORK)/$1/final.key: FORCE
	@mkdir -p $(HANDOFF_WORK)/$1 $(HANDOFF)/$1
	@$$(STAMP) $$@ $$(addprefix --file ,$(call handoff_source,$1)/final.odb $(call handoff_source,$1)/final.def \
	  $(BUILD)/$1/floorplan.tcl)

$(HANDOFF_WORK)/$1/final.odb: $(HANDOFF_WORK)/$1/final.key
	@cmp -s $(call handoff_source,$1)/final.odb $(call handoff_source,$1)/$(call handoff_stage,$1).odb && \
	  cmp -s $(call handoff_source,$1)/final.def $(call handoff_source,$1)/$(call handoff_stage,$1).def || \
	  { echo "$1: final.odb or final.def differs from $(call handoff_stage,$1), so the layout is being written"; exit 1; }
	cp $(call handoff_source,$1)/final.def $(BUILD)/$1/floorplan.tcl $(HANDOFF_WORK)/$1/
	cp $(call handoff_source,$1)/final.odb $$@.new
	@cmp -s $$@.new $(call handoff_source,$1)/final.odb && \
	  cmp -s $(HANDOFF_WORK)/$1/final.def $(call handoff_source,$1)/final.def || \
	  { rm -f $$@.new; echo "$1: the final database changed while it was copied"; exit 1; }
	@mv $$@.new $$@
$(HANDOFF_WORK)/$1/final.def $(HANDOFF_WORK)/$1/floorplan.tcl: $(HANDOFF_WORK)/$1/final.odb

# abstracts, netlist and parasitics
$(HANDOFF_WORK)/$1/physical.key: FORCE | $(HANDOFF_WORK)/$1/final.odb
	@$$(STAMP) $$@ $$(addprefix --file ,$(HANDOFF_WORK)/$1/final.odb $(HANDOFF_WORK)/$1/floorplan.tcl \
	  flow/handoff.tcl flow/common.tcl $(SLOW_LIB_FILES) $(call macro_libs,$1)) --text '$$(ROUTER_VERSION)'

$(HANDOFF)/$1/$1.slow.spef: $(HANDOFF_WORK)/$1/physical.key
	@echo "hand-off $1 abstracts, netlist and parasitics: $(HANDOFF_WORK)/$1/physical.log"
	@$(call handoff_env,$1,physical) BLOCK_LIBS_SLOW= HANDOFF_LEF=$(HANDOFF_WORK)/$1/$1.raw.lef \
	  HANDOFF_EXACT_LEF=$(HANDOFF_WORK)/$1/$1.exact.lef HANDOFF_NETLIST=$(HANDOFF)/$1/$1.v HANDOFF_SPEF=$$@ \
	  $$(ROUTER_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$1/physical.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/$1/physical.log; exit 1; }
	cp $$@ $(HANDOFF)/$1/$1.typical.spef
	cp $$@ $(HANDOFF)/$1/$1.fast.spef
$(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1.typical.spef $(HANDOFF)/$1/$1.fast.spef \
  $(HANDOFF_WORK)/$1/$1.raw.lef $(HANDOFF_WORK)/$1/$1.exact.lef: $(HANDOFF)/$1/$1.slow.spef

# GDS: the DEF over the kit's cells and the partitions' hand-off GDS
$(HANDOFF_WORK)/$1/gds.key: FORCE | $(HANDOFF_WORK)/$1/final.odb $(call handoff_block_gds,$1) $(call handoff_block_lefs,$1)
	@$$(STAMP) $$@ $$(addprefix --file ,$(HANDOFF_WORK)/$1/final.def flow/gds.py $(KLAYOUT_TECH) \
	  $(call flow_lefs,$1) $(call handoff_block_lefs,$1) $(GDS_CELLS) $(call handoff_block_gds,$1))

$(HANDOFF)/$1/$1.gds: $(HANDOFF_WORK)/$1/gds.key
	@echo "hand-off $1 GDS: $(HANDOFF_WORK)/$1/gds.log"
	@klayout -zz -r flow/gds.py -rd def=$(HANDOFF_WORK)/$1/final.def -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs="$(call flow_lefs,$1) $(call handoff_block_lefs,$1)" -rd cells="$(GDS_CELLS)" \
	  -rd blocks="$(call handoff_block_gds,$1)" -rd empty='$(GDS_EMPTY)' -rd out=$$@ \
	  > $(HANDOFF_WORK)/$1/gds.log 2>&1 || { rm -f $$@; tail -20 $(HANDOFF_WORK)/$1/gds.log; exit 1; }
	@grep '^gds:' $(HANDOFF_WORK)/$1/gds.log

# LEF: the band along the pins' edges opened, the supply layer for the chip,
# the keep-out on its layers and the exit window on its own
$(HANDOFF_WORK)/$1/lef.key: FORCE | $(HANDOFF)/$1/$1.slow.spef $(HANDOFF)/$1/$1.gds
	@$$(STAMP) $$@ $$(addprefix --file ,$(HANDOFF_WORK)/$1/$1.raw.lef $(HANDOFF_WORK)/$1/$1.exact.lef \
	  $(HANDOFF)/$1/$1.gds flow/abstract_pins.py scripts/handoff_lef.py \
	  $(if $(HANDOFF_KEEPOUT_$1),$(HANDOFF_WORK)/$1/final.def) $(HANDOFF_WINDOW_$1)) \
	  --text 'band=$(ABSTRACT_BAND) cuts=$(HANDOFF_CUTS_$1) open=$(HANDOFF_OPEN_$1)$(if $(HANDOFF_KEEPOUT_$1), keepout=$(HANDOFF_KEEPOUT_$1))'

$(HANDOFF)/$1/$1.lef: $(HANDOFF_WORK)/$1/lef.key
	cp $(HANDOFF_WORK)/$1/$1.raw.lef $$@.new
	python3 flow/abstract_pins.py $$@.new $(HANDOFF_WORK)/$1/$1.exact.lef --band $(ABSTRACT_BAND) \
	  --gds $(HANDOFF)/$1/$1.gds $(addprefix --cut ,$(HANDOFF_CUTS_$1))
	$(call handoff_lef,$1,$$@.new,$(HANDOFF_WORK)/$1/$1.exact.lef,$(HANDOFF_WINDOW_$1))
	@mv $$@.new $$@
endef

# SDC of a mode: the registers that its budgets count from, then the
# hand-off copy, one without drivers for the timing views and one without
# port delays for the checks
handoff_session_files = $(HANDOFF_WORK)/$1/final.odb $(HANDOFF_WORK)/$1/floorplan.tcl $(HANDOFF)/$1/$1.slow.spef \
  flow/common.tcl $(call sdc_files,$1,$2) $(SIGNOFF_SDC) $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) \
  $(call macro_libs,$1) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$1,$(corner)))

define handoff_mode_rules
$(HANDOFF_WORK)/$1/$2.references.key: FORCE | $(HANDOFF)/$1/$1.slow.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$1,$(corner)))
	@$$(STAMP) $$@ $$(addprefix --file ,$(call handoff_session_files,$1,$2) flow/handoff_reference.tcl \
	  $(BUDGET_REGISTERS) scripts/budget_registers.tcl) --text '$$(ROUTER_VERSION)'

$(HANDOFF_WORK)/$1/$2.references: $(HANDOFF_WORK)/$1/$2.references.key
	@echo "hand-off $1 $2 budget registers: $(HANDOFF_WORK)/$1/$2.references.log"
	@$(call handoff_env,$1,$2) SDC=$(call sdc_mode,$1,$2) HANDOFF_SPEF=$(HANDOFF)/$1/$1.slow.spef \
	  HANDOFF_MODE=$2 BUDGET_REGISTERS=$(BUDGET_REGISTERS) HANDOFF_REFERENCES=$$@ \
	  $$(ROUTER_RUN) flow/handoff_reference.tcl > $(HANDOFF_WORK)/$1/$2.references.log 2>&1 || \
	  { rm -f $$@; tail -20 $(HANDOFF_WORK)/$1/$2.references.log; exit 1; }
	@grep '^reference' $(HANDOFF_WORK)/$1/$2.references.log

# The register nearest the mean arrival, picked afresh for make budget-registers.
# The partitions' views are taken as make handoff left them: building them here
# would need the very list that this pick writes.
$(HANDOFF_WORK)/$1/$2.pick.key: FORCE | $(HANDOFF)/$1/$1.slow.spef
	@$$(STAMP) $$@ $$(addprefix --file ,$(call handoff_session_files,$1,$2) flow/budget_pick.tcl) \
	  --text '$$(ROUTER_VERSION)'

$(HANDOFF_WORK)/$1/$2.pick: $(HANDOFF_WORK)/$1/$2.pick.key
	@echo "$1 $2 budget registers picked afresh: $(HANDOFF_WORK)/$1/$2.pick.log"
	@$(call handoff_env,$1,$2) SDC=$(call sdc_mode,$1,$2) HANDOFF_SPEF=$(HANDOFF)/$1/$1.slow.spef \
	  BUDGET_PICK=$$@ $$(ROUTER_RUN) flow/budget_pick.tcl > $(HANDOFF_WORK)/$1/$2.pick.log 2>&1 || \
	  { rm -f $$@; tail -20 $(HANDOFF_WORK)/$1/$2.pick.log; exit 1; }

$(HANDOFF_WORK)/$1/$2.sdc.key: FORCE | $(HANDOFF_WORK)/$1/$2.references
	@$$(STAMP) $$@ $$(addprefix --file ,$(HANDOFF_WORK)/$1/$2.references $(call sdc_files,$1,$2) scripts/handoff_sdc.tcl)

$(HANDOFF)/$1/$1.$2.sdc: $(HANDOFF_WORK)/$1/$2.sdc.key
	tclsh scripts/handoff_sdc.tcl --sdc $(call sdc_mode,$1,$2) --references $(HANDOFF_WORK)/$1/$2.references \
	  --procs $(SIGNOFF_SDC) --out $$@
	tclsh scripts/handoff_sdc.tcl --sdc $(call sdc_mode,$1,$2) --references $(HANDOFF_WORK)/$1/$2.references \
	  --procs $(SIGNOFF_SDC) --drivers 0 --out $(HANDOFF_WORK)/$1/$1.$2.views.sdc
	tclsh scripts/handoff_sdc.tcl --sdc $(call sdc_mode,$1,$2) --references $(HANDOFF_WORK)/$1/$2.references \
	  --procs $(SIGNOFF_SDC) --drivers 0 --port-delays 0 --out $(HANDOFF_WORK)/$1/$1.$2.bare.sdc
$(HANDOFF_WORK)/$1/$1.$2.views.sdc $(HANDOFF_WORK)/$1/$1.$2.bare.sdc: $(HANDOFF)/$1/$1.$2.sdc
endef

# Liberty at one corner and mode, from the mode's SDC without drivers. The
# functional views keep their plain names, LEVEL.CORNER.lib, and the shift
# views are LEVEL.shift.CORNER.lib. In shift, scan_en and test_mode are freed
# from their case analysis, so that the view holds their arcs for the chip's
# scan timing; the flat check below frees them too.
handoff_lib_name = $(if $(filter func,$2),$1.$3.lib,$1.$2.$3.lib)
handoff_mode_block_libs = $(foreach block,$(BLACKBOXES_$1),$(HANDOFF)/$(block)/$(call handoff_lib_name,$(block),$2,$3))
HANDOFF_FREE_func :=
HANDOFF_UPPER_slow := SLOW
HANDOFF_UPPER_typical := TYPICAL
HANDOFF_UPPER_fast := FAST
HANDOFF_FREE_shift := scan_en test_mode

define handoff_corner_rules
$(HANDOFF_WORK)/$1/$2.$3.lib.key: FORCE | $(HANDOFF)/$1/$1.$3.spef $(HANDOFF)/$1/$1.$2.sdc \
  $(call handoff_mode_block_libs,$1,$2,$3)
	@$$(STAMP) $$@ $$(addprefix --file ,$(HANDOFF_WORK)/$1/final.odb $(HANDOFF_WORK)/$1/floorplan.tcl \
	  $(HANDOFF)/$1/$1.$3.spef $(HANDOFF_WORK)/$1/$1.$2.views.sdc flow/handoff_liberty.tcl flow/common.tcl \
	  $(HANDOFF_LIBS_$3) $(call macro_libs,$1) $(call handoff_mode_block_libs,$1,$2,$3)) \
	  --text '$$(ROUTER_VERSION) free=$(HANDOFF_FREE_$2)'

$(HANDOFF)/$1/$(call handoff_lib_name,$1,$2,$3): $(HANDOFF_WORK)/$1/$2.$3.lib.key
	@echo "hand-off $1 $2 $3 timing view: $(HANDOFF_WORK)/$1/$2.$3.lib.log"
	@$(call handoff_env,$1,$2.$3) BLOCK_LIBS_$(HANDOFF_UPPER_$3)="$(call handoff_mode_block_libs,$1,$2,$3)" \
	  HANDOFF_CORNER=$3 HANDOFF_MODE=$2 HANDOFF_FREE="$(HANDOFF_FREE_$2)" HANDOFF_SPEF=$(HANDOFF)/$1/$1.$3.spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$1/$1.$2.views.sdc HANDOFF_LIB=$$@ \
	  $$(ROUTER_RUN) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/$1/$2.$3.lib.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/$1/$2.$3.lib.log; exit 1; }
	@grep '^timing' $(HANDOFF_WORK)/$1/$2.$3.lib.log
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_mode_rules,$(level),$(mode)))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),func,$(corner)))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(eval $(call handoff_corner_rules,$(level),shift,$(corner)))))

# The budget registers are picked once and committed. Flat timing and the hand-off
# SDC only read them, so a new extraction moves a budget by its register's own
# arrival and never to another register. Run this target only to move them on
# purpose, since the chip's budgets move with them.
budget-registers: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF_WORK)/$(level)/$(mode).pick))
	python3 scripts/budget_registers.py --out $(BUDGET_REGISTERS) \
	  $(foreach level,$(LEVELS),$(foreach mode,$(MODES),--pick $(level) $(mode) $(HANDOFF_WORK)/$(level)/$(mode).pick) \
	    --layout $(level)=$(call handoff_source,$(level))/final.def --parasitics $(level)=$(HANDOFF)/$(level)/$(level).slow.spef)

# Flat timing of the delivered top and the hand-off's budget registers, on lists
# whose register for clk is missing from the netlist or is a clock buffer's pin:
# each must stop, and say why. The flat runs are made by a make of their own,
# which a dry run of this target also runs dry.
BUDGET_BAD := $(BUILD)/budget_registers_bad
BUDGET_BAD_FAULTS := missing buffer
BUDGET_BAD_PIN_missing := u_tag_array.tag_l_q[13]_gone/CLK
BUDGET_BAD_PIN_buffer := clkbuf_0_clk/A
BUDGET_BAD_SAYS_missing := is not in the design
BUDGET_BAD_SAYS_buffer := is not the clock pin of a register
budget_bad_says = grep -h 'budget registers: clk: .*$(BUDGET_BAD_SAYS_$1)' $2 | head -1 | sed 's/^/$3 stops: /' | grep . || \
  { tail -20 $2; echo "$3 failed, but not on the budget register"; exit 1; }

budget-registers-bad: $(HANDOFF)/ifu_top/ifu_top.slow.spef
	@rm -rf $(BUDGET_BAD) && mkdir -p $(BUDGET_BAD)
	@$(foreach fault,$(BUDGET_BAD_FAULTS),sed -E 's#^(ifu_top +[a-z]+ +clk +).*#\1$(BUDGET_BAD_PIN_$(fault))#' \
	  $(BUDGET_REGISTERS) > $(BUDGET_BAD)/$(fault).txt && ! cmp -s $(BUDGET_REGISTERS) $(BUDGET_BAD)/$(fault).txt &&) true
	@$(foreach fault,$(BUDGET_BAD_FAULTS),$(MAKE) --no-print-directory FLAT=$(BUDGET_BAD)/flat.$(fault) \
	  BUDGET_REGISTERS=$(BUDGET_BAD)/$(fault).txt $(BUDGET_BAD)/flat.$(fault)/fast.func/summary.txt \
	  > $(BUDGET_BAD)/flat.$(fault).log 2>&1 || true;)
	@set -e; $(foreach fault,$(BUDGET_BAD_FAULTS), \
	if test -e $(BUDGET_BAD)/flat.$(fault)/fast.func/summary.txt; then \
	  echo "flat timing ran on a list with $(BUDGET_BAD_PIN_$(fault)) for clk"; exit 1; fi; \
	$(call budget_bad_says,$(fault),$(BUDGET_BAD)/flat.$(fault).log,flat timing); \
	if $(call handoff_env,ifu_top,budget_bad) REPORTS_DIR=$(BUDGET_BAD)/reports SDC=$(call sdc_mode,ifu_top,func) \
	    HANDOFF_SPEF=$(HANDOFF)/ifu_top/ifu_top.slow.spef HANDOFF_MODE=func BUDGET_REGISTERS=$(BUDGET_BAD)/$(fault).txt \
	    HANDOFF_REFERENCES=$(BUDGET_BAD)/$(fault).references $(ROUTER_RUN) flow/handoff_reference.tcl \
	    > $(BUDGET_BAD)/references.$(fault).log 2>&1; then \
	  echo "the hand-off took a list with $(BUDGET_BAD_PIN_$(fault)) for clk"; exit 1; fi; \
	test ! -e $(BUDGET_BAD)/$(fault).references || { echo "the hand-off wrote references from a faulty list"; exit 1; }; \
	$(call budget_bad_says,$(fault),$(BUDGET_BAD)/references.$(fault).log,the hand-off);)

# The manifest takes the stage keys behind each final database from a dry run
# of the flow, which prints their stamp commands, and fails the target where
# the views are not of one current build.
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) handoff-runs
	$(MAKE) --no-print-directory -n \
	  $(foreach level,$(LEVELS),$(call handoff_source,$(level))/$(call handoff_stage,$(level)).key) \
	  > $(HANDOFF_WORK)/stages.txt
	python3 scripts/manifest.py --handoff $(HANDOFF) --build $(BUILD) --levels $(LEVELS) \
	  --partitions $(PARTITIONS) --corners $(HANDOFF_CORNERS) --modes $(MODES) --final-stage $(FINAL_STAGE) \
	  $(foreach level,$(LEVELS),$(if $(HANDOFF_SOURCE_$(level)),--source \
	    $(level)=$(HANDOFF_SOURCE_$(level)):$(call handoff_stage,$(level)))) --configs $(HANDOFF_CONFIGS) \
	  --stages $(HANDOFF_WORK)/stages.txt --stamp '$(STAMP)' --router '$(ROUTER_VERSION)' --runs $(HANDOFF_RUNS) \
	  --shift-corners $(HANDOFF_SHIFT_CORNERS) --out $(HANDOFF)/manifest.json

# Checks of the views: each SDC read alone, the top's Liberty against flat
# timing of a few ports in each mode and at every corner of its views, and each
# level's LEF against its final DEF. The functional ports run into both
# partitions and the top's own registers, on clk and on axi_clk; the shift ports
# run along the top's own and the partitions' chains.
# Every port is timed against clk, the view's only clock pin, whose edge its
# arcs count from. An external delay on axi_clk would be launched at axi_clk's
# propagated arrival at the clock gate's output (about 320 ps after the edge at
# clk, at the slow corner), which the view cannot hold.
HANDOFF_CHECK_INPUTS_func := redir_valid refill_valid credit_int[0] rst_n s_axi_arvalid
HANDOFF_CHECK_OUTPUTS_func := miss_valid disp_int_valid[0] axi_phase s_axi_rvalid
HANDOFF_CHECK_INPUTS_shift := scan_in[0] scan_in[2] scan_en test_mode
HANDOFF_CHECK_OUTPUTS_shift := scan_out[0] scan_out[10]
HANDOFF_CHECK_CORNERS_func := $(HANDOFF_CORNERS)
HANDOFF_CHECK_CORNERS_shift := $(HANDOFF_SHIFT_CORNERS)
# a slew on every table's grid, and the load of the SDC
HANDOFF_CHECK_SLEW := 20
HANDOFF_CHECK_LOAD := 4
# The view stands for the partitions by their own views, with pin
# capacitances and tables where flat timing sees their wires and cells, and
# its tables are interpolated in load. 3 ps and 1% of the figure cover both.
HANDOFF_TOLERANCE := 3
HANDOFF_SHARE := 0.01
handoff_flat_libs = $(HANDOFF_LIBS_$1) $(sort $(foreach level,$(LEVELS),$(call macro_libs,$(level))))
handoff_flat_parasitics = $(foreach level,$(PARTITIONS),$(foreach instance,$(FLAT_INSTANCES_$(level)), \
  $(instance) $(HANDOFF)/$(level)/$(level).$1.spef)) top $(HANDOFF)/ifu_top/ifu_top.$1.spef
handoff_flat_netlists = $(foreach level,$(PARTITIONS) ifu_top,$(HANDOFF)/$(level)/$(level).v)
# the flat run's folder and the view of a mode and corner
handoff_check_dir = $(HANDOFF_CHECK)/$(if $(filter func,$1),$2,$1.$2)
handoff_top_lib = $(HANDOFF)/ifu_top/$(call handoff_lib_name,ifu_top,$1,$2)

define handoff_check_rules
$(call handoff_check_dir,$1,$2)/key: FORCE | $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).$2.spef) \
  $(HANDOFF)/ifu_top/ifu_top.$1.sdc
	@mkdir -p $(call handoff_check_dir,$1,$2)
	@$$(STAMP) $$@ $$(addprefix --file ,$$(call handoff_flat_libs,$2) $(handoff_flat_netlists) \
	  $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).$2.spef) $(HANDOFF_WORK)/ifu_top/ifu_top.$1.bare.sdc \
	  scripts/handoff_flat_ports.tcl) --text '$$(ROUTER_VERSION) $(HANDOFF_CHECK_INPUTS_$1) $(HANDOFF_CHECK_OUTPUTS_$1) \
	  slew=$(HANDOFF_CHECK_SLEW) free=$(HANDOFF_FREE_$1)'

$(call handoff_check_dir,$1,$2)/ports.log: $(call handoff_check_dir,$1,$2)/key
	@echo "flat timing of the top's ports in $1 at $2: $$@"
	@rm -f $(call handoff_check_dir,$1,$2)/*.json
	@FLAT_OUT=$(call handoff_check_dir,$1,$2) FLAT_LIBS="$$(call handoff_flat_libs,$2)" \
	  FLAT_NETLISTS="$(handoff_flat_netlists)" FLAT_PARASITICS="$(call handoff_flat_parasitics,$2)" \
	  FLAT_SDC=$(HANDOFF_WORK)/ifu_top/ifu_top.$1.bare.sdc FLAT_FREE="$(HANDOFF_FREE_$1)" \
	  FLAT_SLEW=$(HANDOFF_CHECK_SLEW) FLAT_INPUTS="$(HANDOFF_CHECK_INPUTS_$1)" \
	  FLAT_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS_$1)" \
	  $$(ROUTER_RUN) scripts/handoff_flat_ports.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS_$(mode)), \
  $(eval $(call handoff_check_rules,$(mode),$(corner)))))

# each hand-off SDC read alone, with its level's final layout at the slow corner
define handoff_sdc_check_rules
$(HANDOFF_CHECK)/$1.$2.sdc.key: FORCE | $(HANDOFF)/$1/$1.$2.sdc $(HANDOFF)/$1/$1.slow.spef $(call handoff_block_libs,$1,slow)
	@mkdir -p $(HANDOFF_CHECK)
	@$$(STAMP) $$@ $$(addprefix --file ,$(HANDOFF_WORK)/$1/final.odb $(HANDOFF_WORK)/$1/floorplan.tcl \
	  $(HANDOFF)/$1/$1.slow.spef $(HANDOFF)/$1/$1.$2.sdc flow/handoff_constraints.tcl flow/common.tcl \
	  $(SLOW_LIB_FILES) $(call macro_libs,$1) $(call handoff_block_libs,$1,slow)) --text '$$(ROUTER_VERSION)'

$(HANDOFF_CHECK)/$1.$2.sdc.log: $(HANDOFF_CHECK)/$1.$2.sdc.key
	@$(call handoff_env,$1,check.$2) HANDOFF_SPEF=$(HANDOFF)/$1/$1.slow.spef HANDOFF_SDC=$(HANDOFF)/$1/$1.$2.sdc \
	  $$(ROUTER_RUN) flow/handoff_constraints.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep '^constraints' $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_check_rules,$(level),$(mode)))))

handoff_liberty_check = python3 scripts/check_handoff_liberty.py $1 $2 --inputs $(HANDOFF_CHECK_INPUTS_$3) \
  --outputs $(HANDOFF_CHECK_OUTPUTS_$3) --slew $(HANDOFF_CHECK_SLEW) --load $(HANDOFF_CHECK_LOAD) \
  --sdc $(HANDOFF_WORK)/ifu_top/ifu_top.$3.bare.sdc --tolerance $(HANDOFF_TOLERANCE) --share $(HANDOFF_SHARE)
handoff_lef_check = python3 scripts/check_handoff_lef.py $1 $2 --band $(ABSTRACT_BAND) --floorplan $(dir $2)floorplan.tcl \
  $(addprefix --window ,$(HANDOFF_WINDOW_$3))
handoff_signed_check = python3 scripts/check_handoff_signed.py --levels $(LEVELS) --handoff $1 --runs $(HANDOFF_RUNS) \
  --configs $(HANDOFF_CONFIGS)

# The Liberty and LEF checks and the one against the sign-off runs all run,
# and the target fails if any does.
handoff-checks: handoff-runs $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF_CHECK)/$(level).$(mode).sdc.log)) \
  $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS_$(mode)), \
    $(call handoff_check_dir,$(mode),$(corner))/ports.log $(call handoff_top_lib,$(mode),$(corner)))) \
  $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).lef) \
  $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).v)
	@set -o pipefail; status=0; \
	$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS_$(mode)), \
	$(call handoff_liberty_check,$(call handoff_top_lib,$(mode),$(corner)),$(call handoff_check_dir,$(mode),$(corner)),$(mode)) \
	  | tee $(HANDOFF_CHECK)/liberty.$(mode).$(corner).txt || status=1;)) \
	$(foreach level,$(LEVELS),$(call handoff_lef_check,$(HANDOFF)/$(level)/$(level).lef,$(HANDOFF_WORK)/$(level)/final.def,$(level)) \
	  | tee $(HANDOFF_CHECK)/lef.$(level).txt || status=1;) \
	$(call handoff_signed_check,$(HANDOFF)) | tee $(HANDOFF_CHECK)/signed.txt || status=1; \
	test $$status -eq 0

# The checks on faulty copies of the top's LEF and slow Liberty, and the
# openings of the keep-out and the window on faulty exact abstracts: each must
# fail, and on the faults put in
handoff-checks-bad: handoff-signed-bad $(HANDOFF)/ifu_top/ifu_top.lef $(HANDOFF)/ifu_top/ifu_top.slow.lib \
  $(HANDOFF_CHECK)/slow/ports.log
	python3 scripts/handoff_bad_views.py --lef $(HANDOFF)/ifu_top/ifu_top.lef --lib $(HANDOFF)/ifu_top/ifu_top.slow.lib \
	  --out $(HANDOFF_BAD) --moved-pin redir_valid --relayered-pin miss_valid --layer M3 --setup-pin redir_valid \
	  $(addprefix --closed ,$(HANDOFF_KEEPOUT_ifu_top)) --opened-above M4 --exact $(HANDOFF_WORK)/ifu_top/ifu_top.exact.lef \
	  --def $(HANDOFF_WORK)/ifu_top/final.def --stray-layer M2 --window $(HANDOFF_WINDOW_ifu_top) --window-layer M6
	@if $(call handoff_lef_check,$(HANDOFF_BAD)/ifu_top.lef,$(HANDOFF_WORK)/ifu_top/final.def,ifu_top) \
	  > $(HANDOFF_BAD)/lef.txt; then echo "the LEF check passed a faulty LEF"; exit 1; fi
	@cat $(HANDOFF_BAD)/lef.txt
	@grep -q '^FAIL redir_valid' $(HANDOFF_BAD)/lef.txt && grep -q '^FAIL miss_valid' $(HANDOFF_BAD)/lef.txt || \
	  { echo "the LEF check missed a fault"; exit 1; }
	@if $(call handoff_lef_check,$(HANDOFF_BAD)/ifu_top.closed.lef,$(HANDOFF_WORK)/ifu_top/final.def,ifu_top) \
	  > $(HANDOFF_BAD)/lef.closed.txt; then echo "the LEF check passed a LEF with the keep-out closed"; exit 1; fi
	@cat $(HANDOFF_BAD)/lef.closed.txt
	@for layer in $(HANDOFF_KEEPOUT_ifu_top); do grep -q "^FAIL $$layer: LEF shapes inside the sensor keep-out" \
	  $(HANDOFF_BAD)/lef.closed.txt || { echo "the LEF check missed the keep-out closed on $$layer"; exit 1; }; done
	@grep -q '^FAIL OVERLAP: no overlap outline' $(HANDOFF_BAD)/lef.closed.txt && \
	  test $$(grep -c '^FAIL' $(HANDOFF_BAD)/lef.closed.txt) -eq $(words $(HANDOFF_KEEPOUT_ifu_top) OVERLAP) || \
	  { echo "the LEF check missed the overlap outline or failed elsewhere"; exit 1; }
	@if $(call handoff_lef_check,$(HANDOFF_BAD)/ifu_top.wide.lef,$(HANDOFF_WORK)/ifu_top/final.def,ifu_top) \
	  > $(HANDOFF_BAD)/lef.wide.txt; then echo "the LEF check passed a LEF with the keep-out opened too far"; exit 1; fi
	@cat $(HANDOFF_BAD)/lef.wide.txt
	@for layer in $(HANDOFF_KEEPOUT_ifu_top); do grep -q "^FAIL $$layer: the LEF opens more than the sensor keep-out" \
	  $(HANDOFF_BAD)/lef.wide.txt || { echo "the LEF check missed the wider opening on $$layer"; exit 1; }; done
	@grep -q '^FAIL M4: the sensor keep-out is not blocked' $(HANDOFF_BAD)/lef.wide.txt && \
	  grep -q '^FAIL OVERLAP: the overlap outline is not the die without the keep-out' $(HANDOFF_BAD)/lef.wide.txt && \
	  test $$(grep -c '^FAIL' $(HANDOFF_BAD)/lef.wide.txt) -eq $(words $(HANDOFF_KEEPOUT_ifu_top) M4 OVERLAP) || \
	  { echo "the LEF check missed M4 or the overlap outline, or failed elsewhere"; exit 1; }
	@if $(call handoff_lef_check,$(HANDOFF_BAD)/ifu_top.window.lef,$(HANDOFF_WORK)/ifu_top/final.def,ifu_top) \
	  > $(HANDOFF_BAD)/lef.window.txt; then echo "the LEF check passed a LEF with the window closed"; exit 1; fi
	@cat $(HANDOFF_BAD)/lef.window.txt
	@layers="$$(cat $(HANDOFF_BAD)/window.layers)"; for layer in $$layers; do \
	  grep -q "^FAIL $$layer: LEF shapes inside the sensor window" $(HANDOFF_BAD)/lef.window.txt || \
	  { echo "the LEF check missed the window closed on $$layer"; exit 1; }; done; \
	  test -n "$$layers" && test $$(grep -c '^FAIL' $(HANDOFF_BAD)/lef.window.txt) -eq $$(echo $$layers | wc -w) || \
	  { echo "the LEF check missed the window closed or failed elsewhere"; exit 1; }
	cp $(HANDOFF_WORK)/ifu_top/ifu_top.raw.lef $(HANDOFF_BAD)/ifu_top.raw.lef
	@if python3 scripts/handoff_lef.py $(HANDOFF_BAD)/ifu_top.raw.lef $(HANDOFF_BAD)/ifu_top.exact.lef \
	  --def $(HANDOFF_WORK)/ifu_top/final.def $(addprefix --keepout ,$(HANDOFF_KEEPOUT_ifu_top)) \
	  > $(HANDOFF_BAD)/keepout.txt 2>&1; then echo "the keep-out was opened over a wire"; exit 1; fi
	@cat $(HANDOFF_BAD)/keepout.txt
	@grep -q '^handoff_lef: metal of the block on M2 inside the keep-out' $(HANDOFF_BAD)/keepout.txt || \
	  { echo "the keep-out's opening missed the wire in it"; exit 1; }
	@if python3 scripts/handoff_lef.py $(HANDOFF_BAD)/ifu_top.raw.lef $(HANDOFF_BAD)/ifu_top.exact.window.lef \
	  --def $(HANDOFF_WORK)/ifu_top/final.def $(addprefix --keepout ,$(HANDOFF_KEEPOUT_ifu_top)) \
	  --window $(HANDOFF_WINDOW_ifu_top) > $(HANDOFF_BAD)/window.txt 2>&1; then \
	  echo "the window was opened over a wire"; exit 1; fi
	@cat $(HANDOFF_BAD)/window.txt
	@grep -q '^handoff_lef: metal of the block on M6 inside the window' $(HANDOFF_BAD)/window.txt || \
	  { echo "the window's opening missed the wire in it"; exit 1; }
	@if $(call handoff_liberty_check,$(HANDOFF_BAD)/ifu_top.slow.lib,$(HANDOFF_CHECK)/slow,func) \
	  > $(HANDOFF_BAD)/liberty.txt; then echo "the Liberty check passed a faulty Liberty"; exit 1; fi
	@grep '^redir_valid' $(HANDOFF_BAD)/liberty.txt; tail -1 $(HANDOFF_BAD)/liberty.txt
	@grep -q '^redir_valid *setup rise .*FAIL' $(HANDOFF_BAD)/liberty.txt || \
	  { echo "the Liberty check missed the raised setup of redir_valid"; exit 1; }

# The check against the sign-off runs on a copy with one bit of the slice's GDS
# and the master of one cell of the top's netlist changed. It must fail on
# exactly these, and on the top's run, which read the slice's GDS too.
SIGNED_BAD := $(HANDOFF_BAD)/signed
.PHONY: handoff-signed-bad
handoff-signed-bad: handoff-runs $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).v)
	python3 scripts/handoff_signed_bad.py --handoff $(HANDOFF) --levels $(LEVELS) --out $(SIGNED_BAD) \
	  --gds-level ifu_slice --netlist-level ifu_top --master INVx1_ASAP7_75t_L --new-master INVx2_ASAP7_75t_L
	@if $(call handoff_signed_check,$(SIGNED_BAD)) > $(SIGNED_BAD).txt; then \
	  echo "the sign-off check passed changed views"; exit 1; fi
	@grep '^FAIL' $(SIGNED_BAD).txt; tail -1 $(SIGNED_BAD).txt
	@grep -q '^FAIL ifu_slice gds: ' $(SIGNED_BAD).txt && grep -q '^FAIL ifu_top gds ifu_slice: ' $(SIGNED_BAD).txt && \
	  grep -q '^FAIL ifu_top netlist: .*INVx2_ASAP7_75t_L against INVx1_ASAP7_75t_L' $(SIGNED_BAD).txt && \
	  test $$(grep -c '^FAIL' $(SIGNED_BAD).txt) -eq 3 || { echo "the sign-off check missed a change or failed elsewhere"; exit 1; }
