# The chip's side of the sensor's exit window: a small die with the top placed from its
# hand-off LEF, the stand-in sensor in the keep-out and the sensor's nets routed out to
# the die's north edge on M9 (integration notes, section Sensor trial). The trial must
# pass on the delivered LEF and fail on the LEF of release 1.1, whose keep-out has no
# window, and its check must fail on a routed trial with a wire through the keep-out.

SENSOR_TRIAL := $(BUILD)/sensor_trial
TRIAL_STANDIN := tests/cases/sensor_standin.lef
TRIAL_CASES := delivered release_1.1
TRIAL_LEF_delivered := $(HANDOFF)/ifu_top/ifu_top.lef
TRIAL_LEF_release_1.1 := $(SENSOR_TRIAL)/release_1.1/lef/ifu_top.lef

# The router takes a wider rule for the supply pair, but it narrows such a wire to the
# least width where it enters the die's pin, which breaks M9's least step, so the pair is
# routed at the least width. SENSOR_TRIAL_SUPPLY_FACTOR=2 routes it at twice that.
SENSOR_TRIAL_SUPPLY_FACTOR ?= 1

sensor_trial = python3 scripts/sensor_trial.py $1 --tech-lef $(TECH_LEF) --plan flow/plan.toml \
  --window $(WINDOW_SETTINGS)
sensor_trial_check = openroad -python -no_splash -exit scripts/check_sensor_trial.py --tech-lef $(TECH_LEF) \
  --block-lef $1 --standin $(TRIAL_STANDIN) --def $2 --drc $3 --plan flow/plan.toml --window $(WINDOW_SETTINGS) \
  --out $4
TRIAL_SCRIPTS := scripts/sensor_trial.py scripts/check_sensor_trial.py flow/sensor_trial.tcl flow/plan.toml \
  $(WINDOW_SETTINGS) $(TECH_LEF) $(TRIAL_STANDIN) $(ASAP7)/openRoad/make_tracks.tcl

.PHONY: sensor-trial sensor-standin
sensor-trial: sensor-standin $(SENSOR_TRIAL)/delivered/trial.pass $(SENSOR_TRIAL)/release_1.1/trial.fail $(SENSOR_TRIAL)/planted.fail

# the committed stand-in equals what its generator writes from the delivered LEF
sensor-standin: $(TRIAL_LEF_delivered)
	@mkdir -p $(SENSOR_TRIAL)
	$(call sensor_trial,standin) --block-lef $(TRIAL_LEF_delivered) --out $(SENSOR_TRIAL)/sensor_standin.lef
	@cmp $(SENSOR_TRIAL)/sensor_standin.lef $(TRIAL_STANDIN) || \
	  { echo "$(TRIAL_STANDIN) differs from what scripts/sensor_trial.py writes: renew it"; exit 1; }

# The LEF of release 1.1, as that release delivered it (tests/fixtures, compressed). Its
# SHA-256 is checked, so that a changed fixture stops the trial.
TRIAL_FIXTURE_release_1.1 := tests/fixtures/ifu_top_release_1_1.lef.xz
TRIAL_SHA256_release_1.1 := 283e9763bdf602ffe1b69b32b986ea72c021263a10da668b5703917dd74d1954

$(TRIAL_LEF_release_1.1): $(TRIAL_FIXTURE_release_1.1)
	@mkdir -p $(dir $@)
	xz -dc $< > $@.new
	@echo "$(TRIAL_SHA256_release_1.1)  $@.new" | sha256sum --check --quiet || \
	  { echo "sensor trial: $< is not the LEF that release 1.1 delivered"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# the trial on each LEF: its DEF, the route and the check
define trial_rules
$(SENSOR_TRIAL)/$1/route.key: FORCE | $(TRIAL_LEF_$1)
	@mkdir -p $(SENSOR_TRIAL)/$1
	@$$(STAMP) $$@ $$(addprefix --file ,$(TRIAL_LEF_$1) $(TRIAL_SCRIPTS)) \
	  --text '$$(ROUTER_VERSION) supply=$(SENSOR_TRIAL_SUPPLY_FACTOR) threads=$(THREADS)'

$(SENSOR_TRIAL)/$1/routed.def: $(SENSOR_TRIAL)/$1/route.key
	$(call sensor_trial,design) --block-lef $(TRIAL_LEF_$1) --standin $(TRIAL_STANDIN) \
	  --supply-factor $(SENSOR_TRIAL_SUPPLY_FACTOR) --out $(SENSOR_TRIAL)/$1/trial.def
	@echo "sensor trial $1: $(SENSOR_TRIAL)/$1/route.log"
	@TECH_LEF=$(TECH_LEF) PLATFORM_DIR=$(ASAP7) TRIAL_BLOCK_LEF=$(TRIAL_LEF_$1) TRIAL_STANDIN_LEF=$(TRIAL_STANDIN) \
	  TRIAL_DEF=$(SENSOR_TRIAL)/$1/trial.def TRIAL_SUPPLY_FACTOR=$(SENSOR_TRIAL_SUPPLY_FACTOR) \
	  TRIAL_SUPPLY_NETS="sensor_vdd sensor_vss" TRIAL_CONGESTION=$(SENSOR_TRIAL)/$1/congestion.rpt \
	  TRIAL_GUIDES=$(SENSOR_TRIAL)/$1/guides.txt TRIAL_DRC=$(SENSOR_TRIAL)/$1/drc.rpt TRIAL_TIMES=$(SENSOR_TRIAL)/$1/times.txt \
	  TRIAL_ROUTED_DEF=$$@.new $$(ROUTER_RUN) flow/sensor_trial.tcl > $(SENSOR_TRIAL)/$1/route.log 2>&1 || \
	  { tail -20 $(SENSOR_TRIAL)/$1/route.log; exit 1; }
	@mv $$@.new $$@
	@cat $(SENSOR_TRIAL)/$1/times.txt

$(SENSOR_TRIAL)/$1/check.txt: $(SENSOR_TRIAL)/$1/routed.def
	@$(call sensor_trial_check,$(TRIAL_LEF_$1),$$<,$(SENSOR_TRIAL)/$1/drc.rpt,$$@.new) > $(SENSOR_TRIAL)/$1/check.log 2>&1; \
	  status=$$$$?; test -s $$@.new || { tail -20 $(SENSOR_TRIAL)/$1/check.log; exit 1; }; \
	  echo $$$$status > $(SENSOR_TRIAL)/$1/check.status; mv $$@.new $$@
endef
$(foreach case,$(TRIAL_CASES),$(eval $(call trial_rules,$(case))))

$(SENSOR_TRIAL)/delivered/trial.pass: $(SENSOR_TRIAL)/delivered/check.txt
	@rm -f $@
	@cat $<
	@grep -qx 0 $(SENSOR_TRIAL)/delivered/check.status && grep -qx 'sensor trial: PASS' $< || \
	  { echo "the sensor trial fails on the delivered LEF"; exit 1; }
	@touch $@

# On the LEF of release 1.1 the nets must be left open or with violations.
$(SENSOR_TRIAL)/release_1.1/trial.fail: $(SENSOR_TRIAL)/release_1.1/check.txt
	@rm -f $@
	@cat $<
	@grep -qx 1 $(SENSOR_TRIAL)/release_1.1/check.status && grep -qx 'sensor trial: FAIL' $< && \
	  grep -Eq '^FAIL (routed |router violations)' $< || \
	  { echo "the sensor trial does not fail on the LEF of release 1.1 by open nets or violations"; exit 1; }
	@touch $@

# the delivered trial with one wire through the keep-out outside the window
$(SENSOR_TRIAL)/planted.fail: $(SENSOR_TRIAL)/delivered/trial.pass
	@rm -f $@
	$(call sensor_trial,plant) --block-lef $(TRIAL_LEF_delivered) --routed $(SENSOR_TRIAL)/delivered/routed.def \
	  --out $(SENSOR_TRIAL)/planted.def
	@if $(call sensor_trial_check,$(TRIAL_LEF_delivered),$(SENSOR_TRIAL)/planted.def,$(SENSOR_TRIAL)/delivered/drc.rpt, \
	  $(SENSOR_TRIAL)/planted.txt) > $(SENSOR_TRIAL)/planted.log 2>&1; then echo "the trial's check passed a planted wire"; exit 1; fi
	@grep -v '^PASS routed' $(SENSOR_TRIAL)/planted.txt
	@grep -q '^FAIL window' $(SENSOR_TRIAL)/planted.txt && test $$(grep -c '^FAIL' $(SENSOR_TRIAL)/planted.txt) -eq 1 || \
	  { echo "the trial's check missed the planted wire or failed elsewhere"; exit 1; }
	@touch $@
