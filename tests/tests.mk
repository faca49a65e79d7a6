# Scan shift of the linked netlists and the reset x-check of the RTL

.PHONY: scan-shift reset-xcheck
TEST_SEED ?= 1
TEST_MACRO_MODELS := $(foreach macro,$(sort $(foreach level,$(LEVELS),$(MACROS_$(level)))),tb/macros/$(macro).v)

# scan shift
# Each level's netlist comes from the layout flow, which is not run from here:
# a missing netlist fails the check.
SCAN_STAGE ?= 6_global
SCAN_OUT ?= $(BUILD)/scan
$(foreach level,$(LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(BUILD)/$(level)/$(SCAN_STAGE).v))
scan_netlists = $(foreach level,$(LEVELS),$(SCAN_NETLIST_$(level)))
SCAN_CELL_MODELS := $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v)

# The kit's models name RVT cells, so the LVT and SLVT copies are made here.
$(SCAN_OUT)/cells.v: $(SCAN_CELL_MODELS)
	@test -n "$(SCAN_CELL_MODELS)" || { echo "scan-shift: no cell models in $(ASAP7)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SCAN_CELL_MODELS); done > $@

scan-shift: $(SCAN_OUT)/cells.v
	@for netlist in $(scan_netlists); do \
	  test -s $$netlist || { echo "scan-shift: no netlist $$netlist"; exit 1; }; done
	@set -o pipefail; status=0; \
	python3 tests/scan/chains.py $(scan_netlists) --include $(SCAN_OUT)/chains.svh \
	  | tee $(SCAN_OUT)/chains.txt || status=1; \
	printf '%s\n' tests/scan/scan_tb.sv +incdir+$(SCAN_OUT) $(SCAN_OUT)/cells.v $(TEST_MACRO_MODELS) \
	  $(scan_netlists) > $(SCAN_OUT)/files.f; \
	$(call sim_netlist_test,$(SCAN_OUT)/files.f,scan_tb,$(TEST_SEED)) > $(SCAN_OUT)/sim.log 2>&1 || status=1; \
	grep -Ei '^(chain|scan shift|error)' $(SCAN_OUT)/sim.log; \
	grep -q '^scan shift: all' $(SCAN_OUT)/sim.log || status=1; \
	test $$status -eq 0

# reset x-check
XCHECK_RTL ?= rtl
XCHECK_OUT ?= $(BUILD)/xcheck

reset-xcheck:
	@mkdir -p $(XCHECK_OUT)
	@set -o pipefail; status=0; \
	sources=$$(python3 scripts/rtl_files.py ifu_top --dir $(XCHECK_RTL)) || exit 1; \
	printf '%s\n' $$sources $(TEST_MACRO_MODELS) tb/macros/ICGx1_ASAP7_75t_L.v tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_OUT)/files.f; \
	$(call sim_test,$(XCHECK_OUT)/files.f,xcheck_tb,$(TEST_SEED)) > $(XCHECK_OUT)/sim.log 2>&1 || status=1; \
	grep -Ei '^(reset x-check|error)' $(XCHECK_OUT)/sim.log; \
	grep -q '^reset x-check: every' $(XCHECK_OUT)/sim.log || status=1; \
	test $$status -eq 0

# partition benches
.PHONY: partition-benches
PARTITION_RTL ?= rtl

partition-benches:
	@mkdir -p $(BUILD)/partition_benches
	@status=0; \
	for level in ifu_slice ifu_dispatch; do \
	  log=$(BUILD)/partition_benches/$$level.log; \
	  sources=$$(python3 scripts/rtl_files.py $$level --dir $(PARTITION_RTL)) || exit 1; \
	  printf '%s\n' $$sources $(TEST_MACRO_MODELS) tb/macros/ICGx1_ASAP7_75t_L.v tb/$${level}_tb.sv \
	    > $(BUILD)/partition_benches/$$level.f; \
	  $(call sim_test,$(BUILD)/partition_benches/$$level.f,$${level}_tb,$(TEST_SEED)) +seed=$(TEST_SEED) \
	    > $$log 2>&1 || status=1; \
	  result=$$(grep -E '^BENCH' $$log | head -1); echo "$$level: $${result:-no result in $$log}"; \
	  test "$$(tail -1 $$log)" = "BENCH PASS" || status=1; \
	done; \
	test $$status -eq 0

# parity mutants
# The top-level testbench's parity test must pass on the RTL and fail on each
# mutant of the parity count and log in tests/cases/parity_mutants.toml.
.PHONY: parity-mutants
parity-mutants:
	@mkdir -p $(BUILD)
	python3 tests/mutants/parity_mutants.py --out $(BUILD)/parity_mutants --seed $(TEST_SEED) \
	  --sim '$(call sim_test,@FILES@,@TOP@,@SEED@)'
