THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

export TMPDIR ?= /tmp

.PHONY: all doc-picture ci ci-flow signoff-function-tile signoff-function-top cases cases-check model-check bench xcheck \
	signoff-function regress signoff-early signoff signoff-tile signoff-top own-checks clean

all: top-place

include flow/flow.mk
include flow/top.mk
-include checks/checks.mk
-include checks/handoff.mk
-include checks/power.mk
-include tests/scan/scan.mk

# model and case files
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-check:
	@mkdir -p build
	$(PYTHON) tests/model_check.py
	@if $(PYTHON) tests/model_check.py --bad >build/model_check_bad.log 2>&1; then \
		echo "model_check --bad passed, expected a failure"; exit 1; \
	else echo "model_check --bad failed as expected"; fi

# simulation
bench:
	tests/run_bench.sh

xcheck:
	tests/xcheck/run.sh

regress:
	tests/regress/run.sh

# sign-off command: function checks of both levels
# one after the other: two sign-off runs side by side once failed to start a bench (ETXTBSY)
signoff-function:
	$(MAKE) signoff-function-tile
	$(MAKE) signoff-function-top

signoff-function-tile:
	$(SIGNOFF) run signoff/corr_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_tile

signoff-function-top:
	$(SIGNOFF) run signoff/corr_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_top

# sign-off command: constraints on the placed tile and top
signoff-early: tile-place
	$(MAKE) TILE_VIEW_STAGE=4_place top-place
	$(SIGNOFF) run signoff/corr_tile.toml --early build/corr_tile/4_place.odb -j $(THREADS) --out build/signoff/early_tile
	$(SIGNOFF) run signoff/corr_top.toml --early build/corr_top/4_place.odb -j $(THREADS) --out build/signoff/early_top

# the tile's function run goes first and alone: each mutant proof gets 20 s of processor time, and one of its proofs
# needs about 15 s, which a loaded machine stretches past the limit; the top's run and the flow then go side by side
ci: cases-check model-check
	$(MAKE) signoff-function-tile
	$(MAKE) -j 2 signoff-function-top ci-flow
	$(MAKE) signoff-early

# CI places the top against tile views written from the placed tile, since routing the tile takes too long there
ci-flow: xcheck tile-check
	$(MAKE) TILE_VIEW_STAGE=4_place tile-views
	$(MAKE) TILE_VIEW_STAGE=4_place top-check

# full sign-off of both levels, then the project's own checks on the release
signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/corr_tile.toml -j $(THREADS) --out build/signoff/corr_tile

# the top's rules take the tile's views by a wildcard when make starts, so the top is made by a make of its own
# after the tile's views exist; made in the same make as the tile, its stages' stamps would name the tile's
# placeholder, and the hand-off's make would find them changed and build the top again
signoff-top: signoff-tile
	$(MAKE) top-final
	$(MAKE) handoff
	$(SIGNOFF) run signoff/corr_top.toml -j $(THREADS) --out build/signoff/corr_top

signoff: signoff-top
	$(MAKE) own-checks

clean:
	rm -rf build/corr_tile build/corr_top build/signoff build/bench build/handoff

# layout picture of the README, made from the release's GDS
doc-picture: $(TOP)/reports/routed.png
	@mkdir -p doc/images
	convert $(TOP)/reports/routed.png -resize 640x -colors 64 PNG8:doc/images/corr_top.png
