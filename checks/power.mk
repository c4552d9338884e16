ACTIVITY := build/activity
POWER := build/power
LOW_FLIP := build/low_flip
STA ?= sta
PYTHON ?= python3
THREADS ?= 4

POWER_RUNS := idle partial sustained
BENCH_TESTS := $(sort $(basename $(notdir $(wildcard tests/cases/*.scn))))
ACTIVITY_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) checks/activity/activity_tb.sv \
	checks/activity/trace.vlt checks/activity/bench.sh

# the final netlists and their parasitics once the layouts exist, the synthesized netlists until then
power_build = $(if $(filter corr_top,$(1)),$(RELEASE_TOP),build/$(1))
power_netlist = $(firstword $(wildcard $(call power_build,$(1))/final.v) build/$(1)/1_synth.v)
power_spef = $(if $(wildcard $(call power_build,$(1))/final.v),$(wildcard $(call power_build,$(1))/final.spef))

# $(call power_check,ACTIVITY_DIR)
power_check = ACTIVITY_DIR=$(1) REPORT=$(1)/report.txt \
	TILE_NETLIST=$(call power_netlist,corr_tile) TOP_NETLIST=$(call power_netlist,corr_top) \
	TILE_SPEF="$(call power_spef,corr_tile)" TOP_SPEF="$(call power_spef,corr_top)" \
	$(STA) -no_init -no_splash -threads $(THREADS) -exit checks/power.tcl > $(1)/power.log 2>&1

.PHONY: check-power checks-power-selftest check-low-flip checks-low-flip-selftest
.PRECIOUS: $(ACTIVITY)/integrations/%.saif $(ACTIVITY)/reset/%.saif

# activity bench
$(ACTIVITY)/activity_tb: $(ACTIVITY_SOURCES)
	checks/activity/bench.sh build $(ACTIVITY)

$(ACTIVITY)/rtl.json: $(wildcard rtl/*.sv) checks/activity/rtl.py
	@mkdir -p $(ACTIVITY)
	$(PYTHON) checks/activity/rtl.py $@

$(ACTIVITY)/integrations/%.saif: $(ACTIVITY)/activity_tb tests/cases/%.scn tests/cases/%.exp
	checks/activity/bench.sh run $(ACTIVITY) $* $@ +window=integrations

$(ACTIVITY)/reset/%.saif: $(ACTIVITY)/activity_tb tests/cases/%.scn tests/cases/%.exp
	checks/activity/bench.sh run $(ACTIVITY) $* $@ +window=reset

# standard-cell power
$(POWER)/%.activity: $(ACTIVITY)/integrations/%.saif $(ACTIVITY)/rtl.json checks/power/activity.py checks/activity/saif.py
	@mkdir -p $(POWER)
	$(PYTHON) checks/power/activity.py $< $(ACTIVITY)/integrations/$*.log $@ --run $* --rtl $(ACTIVITY)/rtl.json

check-power: $(POWER_RUNS:%=$(POWER)/%.activity)
	@$(call power_check,$(POWER)); status=$$?; \
	cat $(POWER)/report.txt 2>/dev/null || tail -n 20 $(POWER)/power.log; exit $$status

# the idle activity replaced by the sustained one must fail the idle ratio
checks-power-selftest: $(POWER_RUNS:%=$(POWER)/%.activity)
	@rm -rf $(POWER)/selftest && mkdir -p $(POWER)/selftest
	@cp $(POWER)/sustained.activity $(POWER)/partial.activity $(POWER)/selftest/
	@cp $(POWER)/sustained.activity $(POWER)/selftest/idle.activity
	@if $(call power_check,$(POWER)/selftest); then \
		cat $(POWER)/selftest/report.txt; echo "power self-test FAIL: check-power passed with the sustained activity as idle"; exit 1; \
	else \
		grep -e '^ratio' -e '^POWER' $(POWER)/selftest/report.txt || tail -n 20 $(POWER)/selftest/power.log; \
		echo "power self-test PASS: check-power fails with the sustained activity as idle"; \
	fi

# low-flip flops
check-low-flip: $(BENCH_TESTS:%=$(ACTIVITY)/reset/%.saif) $(ACTIVITY)/rtl.json checks/low_flip.py checks/low_flip/clock_gate.v \
		checks/low_flip/runs.txt
	$(PYTHON) checks/low_flip.py --rtl $(ACTIVITY)/rtl.json --traces $(ACTIVITY)/reset --tests $(BENCH_TESTS) \
		--out $(LOW_FLIP) --jobs $(THREADS)

checks-low-flip-selftest:
	checks/low_flip/selftest.sh
