ACTIVITY := build/activity
POWER := build/power
LOW_FLIP := build/low_flip
STA ?= sta
PYTHON ?= python3
THREADS ?= 4
RELEASE_TILE ?= build/corr_tile

POWER_RUNS := idle partial sustained
BENCH_TESTS := $(sort $(basename $(notdir $(wildcard tests/cases/*.scn))))
ACTIVITY_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) checks/activity/activity_tb.sv \
	checks/activity/trace.vlt checks/activity/bench.sh

# the final netlists and their parasitics once the layouts exist, the synthesized netlists until then
power_build = $(if $(filter corr_top,$(1)),$(RELEASE_TOP),$(RELEASE_TILE))
power_netlist = $(firstword $(wildcard $(call power_build,$(1))/final.v) build/$(1)/1_synth.v)
power_spef = $(if $(wildcard $(call power_build,$(1))/final.v),$(wildcard $(call power_build,$(1))/final.spef))
power_env = TILE_NETLIST=$(call power_netlist,corr_tile) TOP_NETLIST=$(call power_netlist,corr_top) \
	TILE_SPEF="$(call power_spef,corr_tile)" TOP_SPEF="$(call power_spef,corr_top)"

# the breakdown must not fall back to the wire load, so a final netlist without its parasitics stops it
power_files = $(foreach design,corr_tile corr_top,$(call power_netlist,$(design)) \
	$(if $(wildcard $(call power_build,$(design))/final.v),$(call power_build,$(design))/final.spef))

# $(call power_check,ACTIVITY_DIR)
power_check = ACTIVITY_DIR=$(1) REPORT=$(1)/report.txt $(power_env) \
	$(STA) -no_init -no_splash -threads $(THREADS) -exit checks/power.tcl > $(1)/power.log 2>&1

# $(call power_breakdown,ACTIVITY_DIR)
power_breakdown = ACTIVITY_DIR=$(1) REPORT=$(1)/breakdown.txt $(power_env) \
	$(STA) -no_init -no_splash -threads $(THREADS) -exit checks/power_breakdown.tcl > $(1)/breakdown.log 2>&1

.PHONY: check-power checks-power-selftest power-breakdown power-breakdown-selftest check-low-flip \
	checks-low-flip-selftest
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

# standard-cell power by unit and group
power-breakdown: $(POWER_RUNS:%=$(POWER)/%.activity)
	@for file in $(power_files); do \
		test -s $$file || { echo "power breakdown: $$file is missing"; exit 1; }; \
	done
	@$(call power_breakdown,$(POWER)); status=$$?; \
	cat $(POWER)/breakdown.txt 2>/dev/null || tail -n 20 $(POWER)/breakdown.log; exit $$status

# a sustained activity cut short must fail the breakdown
power-breakdown-selftest: $(POWER_RUNS:%=$(POWER)/%.activity)
	@rm -rf $(POWER)/breakdown_selftest && mkdir -p $(POWER)/breakdown_selftest
	@cp $(POWER)/idle.activity $(POWER)/partial.activity $(POWER)/breakdown_selftest/
	@head -n 80000 $(POWER)/sustained.activity > $(POWER)/breakdown_selftest/sustained.activity
	@if $(call power_breakdown,$(POWER)/breakdown_selftest); then \
		echo "power breakdown self-test FAIL: the breakdown passed with a cut sustained activity"; exit 1; \
	else \
		grep -e 'missing' -e '^POWER' $(POWER)/breakdown_selftest/breakdown.txt || tail -n 5 $(POWER)/breakdown_selftest/breakdown.log; \
		echo "power breakdown self-test PASS: the breakdown fails with a cut sustained activity"; \
	fi

# low-flip flops
check-low-flip: $(BENCH_TESTS:%=$(ACTIVITY)/reset/%.saif) $(ACTIVITY)/rtl.json checks/low_flip.py checks/low_flip/clock_gate.v \
		checks/low_flip/runs.txt
	$(PYTHON) checks/low_flip.py --rtl $(ACTIVITY)/rtl.json --traces $(ACTIVITY)/reset --tests $(BENCH_TESTS) \
		--out $(LOW_FLIP) --jobs $(THREADS)

checks-low-flip-selftest:
	checks/low_flip/selftest.sh
