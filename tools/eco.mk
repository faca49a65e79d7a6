# Tool commands of the ECO on the released top, included by eco/eco.mk

# resynthesis of the patched RTL, with the released top's script and settings
eco_synth_settings = $(call synth_settings,ifu_top) src=$(ECO_SRC)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.key
	@echo "synthesis of the patched ifu_top with $(GATESYN_VERSION), log in $(ECO_TOP)/synth.log"
	@rm -rf $(ECO_TOP)/stages
	@SYNTH_TOP=ifu_top SYNTH_OUT=$(ECO_TOP) THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_MACRO_LIBS="$(call macro_libs,ifu_top)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,ifu_top)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$(eco_rtl_files)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_ifu_top)" SYNTH_RESETS="$(RESETS_ifu_top)" SYNTH_SDC=$(call sdc_mode,ifu_top,func) \
	$(GATESYN) tools/synth.tcl > $(ECO_TOP)/synth.log 2>&1 || { tail -30 $(ECO_TOP)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_TOP)/synth.log
