# Scan shift of the linked netlists and the reset x-check of the RTL

.PHONY: scan-shift reset-xcheck
TEST_SEED ?= 1
TEST_MACRO_MODELS := $(foreach macro,$(sort $(foreach level,$(LEVELS),$(MACROS_$(level)))),tb/macros/$(macro).v)
# models of the kit cells that the RTL instantiates
TEST_CELL_MODELS := $(addprefix tb/macros/,ICGx1_ASAP7_75t_L.v TIEHIx1_ASAP7_75t_L.v TIELOx1_ASAP7_75t_L.v)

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
	printf '%s\n' $$sources $(TEST_MACRO_MODELS) $(TEST_CELL_MODELS) tests/xcheck/xcheck_tb.sv \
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
	  printf '%s\n' $$sources $(TEST_MACRO_MODELS) $(TEST_CELL_MODELS) tb/$${level}_tb.sv \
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

# bench checks on faulty copies of the RTL
# Each target copies rtl/, applies a patch of tests/cases and runs one test of the
# top-level testbench from the files of designs/ifu_top.json. It passes only if the run
# ends in BENCH FAIL and every failure counted is its check's own. A pass, a failure of
# anything else or a run without the check's message fails the target.
TOP_DESIGN := designs/ifu_top.json
top_bench_files = python3 -c 'import json, sys; d = json.load(open("$(TOP_DESIGN)")); \
  print("\n".join([sys.argv[1] + "/" + f.split("/")[-1] for f in d["files"]] \
  + [m["model"] for m in d["macros"] if "model" in m] + d["bench"]["files"]))' $1

# name, patch, plusargs, message (a grep -E pattern), and "exit" if the check must also
# end the simulator with a non-zero status
define bad_bench_run
@rm -rf $(BUILD)/$1 && mkdir -p $(BUILD)/$1
@cp -r rtl $(BUILD)/$1/rtl
@patch -p1 -d $(BUILD)/$1 --forward --batch --no-backup-if-mismatch --reject-file=- < $2 \
  > $(BUILD)/$1/patch.log 2>&1 || { cat $(BUILD)/$1/patch.log; echo "$1: $2 does not apply to the RTL"; exit 1; }
@$(call top_bench_files,$(BUILD)/$1/rtl) > $(BUILD)/$1/files.f
@$(call sim_test,$(BUILD)/$1/files.f,ifu_tb,$(TEST_SEED)) $3 > $(BUILD)/$1/sim.log 2>&1; \
status=$$?; log=$(BUILD)/$1/sim.log; \
found=$$(grep -cE '$4' $$log); \
others=$$(grep '^BENCH FAIL' $$log | grep -vE '$4' | grep -cvE '^BENCH FAIL [0-9]+ failures$$'); \
counted=$$(sed -n 's/^BENCH FAIL \([0-9]*\) failures$$/\1/p' $$log); \
grep -m 2 -E '$4' $$log; \
if grep -q '^BENCH PASS' $$log; then \
  echo "$1: the bench passed ($$log)"; exit 1; \
elif [ "$$found" -eq 0 ]; then \
  tail -20 $$log; echo "$1: the bench did not fail on its check (exit $$status, $$log)"; exit 1; \
elif [ "$$others" -ne 0 ] || [ "$$counted" != "$$found" ]; then \
  grep '^BENCH FAIL' $$log | head -10; \
  echo "$1: $$counted failures, of which $$found on the check; every failure must be the check's ($$log)"; exit 1; \
elif [ "$5" = exit ] && [ "$$status" -eq 0 ]; then \
  echo "$1: the simulator exited 0 on the check's error ($$log)"; exit 1; \
else \
  echo "$1: the bench fails on its check alone ($$found of $$counted failures, exit $$status), as it must"; fi
endef

# The check of the miss request lag (interface specification, section Miss request and
# refill) must fail on a copy whose requests come one edge later. Its $error must also
# fail the simulator's run.
.PHONY: lag-check-bad
lag-check-bad:
	$(call bad_bench_run,lag_bad,tests/cases/miss_lag_longer.patch,+test=parity +seed=$(TEST_SEED),miss request lag:,exit)

# The ID check must fail, and nothing else, on a copy whose metal revision reads 1 in
# place of the 0 of release 2.0.
.PHONY: revision-check-bad
revision-check-bad:
	$(call bad_bench_run,revision_bad,tests/cases/revision_wrong.patch,+test=axi +seed=$(TEST_SEED),^BENCH FAIL edge [0-9]+: register 000 reads)

# Each check of +test=meet (interface specification, sections Registers and Where requests
# meet) must fail, and nothing else, on a copy that takes back its one mend of release 2.1.
# The walk's copy and the fault spending's copy both keep the miss table's write_live, which
# the two mends share.
.PHONY: entry-wait-check-bad inject-slot-check-bad walk-start-check-bad inject-spent-check-bad written-line-check-bad
entry-wait-check-bad:
	$(call bad_bench_run,entry_wait_bad,tests/cases/fault_entry_wait.patch,+test=meet +seed=$(TEST_SEED),entry wait:)

inject-slot-check-bad:
	$(call bad_bench_run,inject_slot_bad,tests/cases/fault_inject_slot.patch,+test=meet +seed=$(TEST_SEED),inject slot:)

walk-start-check-bad:
	$(call bad_bench_run,walk_start_bad,tests/cases/fault_walk_start.patch,+test=meet +seed=$(TEST_SEED),walk start:)

inject-spent-check-bad:
	$(call bad_bench_run,inject_spent_bad,tests/cases/fault_inject_spent.patch,+test=meet +seed=$(TEST_SEED),inject spent:)

written-line-check-bad:
	$(call bad_bench_run,written_line_bad,tests/cases/fault_written_line.patch,+test=meet +seed=$(TEST_SEED),written line:)
