THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

export TMPDIR ?= /tmp

.PHONY: all ci cases cases-check model-check bench xcheck \
	signoff-function signoff-early flow-check signoff clean

all: tile-place top-place

-include flow/flow.mk
-include flow/top.mk

# model and case files
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-check:
	$(PYTHON) tests/model_check.py
	@if $(PYTHON) tests/model_check.py --bad >build/model_check_bad.log 2>&1; then \
		echo "model_check --bad passed, expected a failure"; exit 1; \
	else echo "model_check --bad failed as expected"; fi

# simulation
bench:
	tests/run_bench.sh

xcheck:
	tests/xcheck/run.sh

# sign-off command, function checks on both levels
signoff-function:
	$(SIGNOFF) run signoff/corr_tile.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci_tile
	$(SIGNOFF) run signoff/corr_top.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci_top

signoff-early: tile-place top-synth
	$(SIGNOFF) run signoff/corr_tile.toml --early build/corr_tile/4_place.odb -j $(THREADS) --out build/signoff/early_tile
	$(SIGNOFF) run signoff/corr_top.toml --early build/corr_top/1_synth.v -j $(THREADS) --out build/signoff/early_top

flow-check: tile-place
	$(MAKE) tile-check

ci: cases-check model-check xcheck signoff-function signoff-early flow-check

clean:
	rm -rf build/corr_tile build/corr_top build/signoff build/bench
