# Tool commands of the metal-only trials, included by eco/trial.mk

# resynthesis of a level's patched copy, with the level's script and settings
trial_synth_settings = $(call synth_settings,$1) src=$(TRIAL)/$1/src

define trial_synth_rules
$(TRIAL)/$1/synth.v: $(TRIAL)/$1/synth.key
	@echo "synthesis of the patched $1 with $$(GATESYN_VERSION), log in $(TRIAL)/$1/synth.log"
	@rm -rf $(TRIAL)/$1/stages
	@SYNTH_TOP=$1 SYNTH_OUT=$(TRIAL)/$1 THREADS=$$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_MACRO_LIBS="$(call macro_libs,$1)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$1)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$$(call trial_rtl_files,$1)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$1)" SYNTH_RESETS="$(RESETS_$1)" SYNTH_SDC=$(call sdc_mode,$1,func) \
	$$(GATESYN) tools/synth.tcl > $(TRIAL)/$1/synth.log 2>&1 || { tail -30 $(TRIAL)/$1/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(TRIAL)/$1/synth.log
endef
$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_synth_rules,$(level))))
