THREADS ?= 4
STA ?= sta
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# inputs and limits are read from the environment or the make command line, else from each script's defaults

# the release's top, or a metal-only change of it (RELEASE_TOP=build/corr_top_eco)
RELEASE_TOP ?= build/corr_top
RELEASE_ENV = TOP_NETLIST=$(RELEASE_TOP)/final.v TOP_SPEF=$(RELEASE_TOP)/final.spef TOP_ODB=$(RELEASE_TOP)/final.odb \
	TOP_GDS=$(RELEASE_TOP)/final.gds HANDOFF_DEF=$(RELEASE_TOP)/final.def

.PHONY: checks check-flat check-skew check-utilization check-tm2 check-spares check-drc-windows check-antenna-strict \
	skew-trace checks-selftest

# every check runs, and the target fails after them if one has failed
checks:
	@failed=0; \
	for target in check-flat check-skew check-utilization check-tm2 check-spares check-pin-order check-drc-windows \
		check-antenna-strict; do \
		$(MAKE) --no-print-directory $$target $(RELEASE_ENV) || failed=1; \
	done; \
	exit $$failed

# the layout checks, the power figures, the scan shift through every chain and the hand-off views against their
# sources, each run even when one before it fails
own-checks:
	@failed=0; \
	for target in checks check-power scan-tile scan-top check-handoff; do \
		$(MAKE) --no-print-directory $$target $(RELEASE_ENV) || failed=1; \
	done; \
	exit $$failed

check-flat:
	THREADS=$(THREADS) $(STA) -no_init -no_splash -exit checks/flat_timing.tcl

check-skew:
	THREADS=$(THREADS) $(STA) -no_init -no_splash -exit checks/skew.tcl

check-utilization:
	$(OPENROAD) -no_init -no_splash -threads 1 -exit checks/utilization.tcl

check-tm2:
	$(KLAYOUT_PYTHON) checks/tm2_spacing.py

# the kit's main and extra decks on windows cut around every macro outline and along the die edge, since the
# sign-off leaves the extra decks out on the top
DRC_WINDOWS_TOP ?= corr_top
check-drc-windows:
	$(KLAYOUT_PYTHON) checks/drc_windows.py --top $(DRC_WINDOWS_TOP) --jobs $(THREADS)

# the kit's antenna deck, made stricter at run time to count a diode only from the metal that joins it
ANTENNA_TOP ?= corr_top
check-antenna-strict:
	$(KLAYOUT_PYTHON) checks/antenna_strict.py --top $(ANTENNA_TOP) --threads $(THREADS)

# every spare where the placement put it, fixed, with its inputs on its cluster's holding ties and its outputs open
SPARES_TILE_DEF ?= build/corr_tile/final.def
SPARES_TOP_DEF ?= $(RELEASE_TOP)/final.def
SPARES_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
check-spares:
	@mkdir -p build/checks/spares
	@failed=0; \
	$(PYTHON) flow/spares_list.py --def $(SPARES_TILE_DEF) --lef $(SPARES_LEF) --out build/checks/spares/corr_tile.csv \
		--summary build/checks/spares/corr_tile.txt || failed=1; \
	$(PYTHON) flow/spares_list.py --used --def $(SPARES_TOP_DEF) --lef $(SPARES_LEF) --metal-bits 'u_ahb.u_revision.g_bit*' \
		--out build/checks/spares/corr_top.csv --summary build/checks/spares/corr_top.txt || failed=1; \
	exit $$failed

# the clock arrival of every compute sink in two eco rounds, and what changed on the clock nets between them
# (SKEW_BEFORE and SKEW_AFTER: a round's database without its extension, with its .spef and .fill beside it)
skew-trace:
	SKEW_BEFORE=$(SKEW_BEFORE) SKEW_AFTER=$(SKEW_AFTER) THREADS=$(THREADS) \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/skew_trace.tcl

# the three worst setup paths at the slow corner and hold paths at the fast corner, with the cells on each, for a
# build folder of the top (WORST_PATHS_TOP) and of the tile (WORST_PATHS_TILE)
WORST_PATHS_TOP ?= build/corr_top
WORST_PATHS_TILE ?= build/corr_tile
WORST_PATHS_REPORT ?= $(WORST_PATHS_TOP)/reports/worst_paths.txt
.PHONY: worst-paths
worst-paths:
	TOP_NETLIST=$(WORST_PATHS_TOP)/final.v TOP_SPEF=$(WORST_PATHS_TOP)/final.spef \
		TILE_NETLIST=$(WORST_PATHS_TILE)/final.v TILE_SPEF=$(WORST_PATHS_TILE)/final.spef \
		WORST_PATHS_REPORT=$(WORST_PATHS_REPORT) THREADS=$(THREADS) \
		$(STA) -no_init -no_splash -exit checks/worst_paths.tcl

# the top's signal pins on the edges and in the order of release 1.4
PIN_ORDER_REFERENCE ?= checks/pin_order_release14.txt
PIN_ORDER_LEF ?= $(HANDOFF)/corr_top.lef
.PHONY: check-pin-order
check-pin-order:
	$(PYTHON) checks/pin_order.py --reference $(PIN_ORDER_REFERENCE) --lef $(PIN_ORDER_LEF)

# the mask layers that the release's metal-only change differs in from its base layers, shape by shape
MASK_BEFORE ?= build/corr_top/final.gds
MASK_AFTER ?= $(TOP_ECO_BUILD)/final.gds
MASK_REPORT ?= $(TOP_ECO_BUILD)/reports/mask_layers.txt
.PHONY: mask-layers
mask-layers:
	$(KLAYOUT_PYTHON) checks/mask_layers.py --before $(MASK_BEFORE) --after $(MASK_AFTER) --out $(MASK_REPORT)

# bad inputs
# $(call fails,NAME,MAKE ARGUMENTS): the check must fail on its bad input, and with a figure, so not for want of an input
fails = @mkdir -p build/checks/selftest; \
	if $(MAKE) --no-print-directory $(2) >build/checks/selftest/$(1).log 2>&1; then \
		echo "$(1) passed its bad input, see build/checks/selftest/$(1).log"; exit 1; fi; \
	grep '^CHECK ' build/checks/selftest/$(1).log; \
	grep -q '^CHECK $(1) FAIL [^n]' build/checks/selftest/$(1).log || \
		{ echo "$(1) failed without a figure, see build/checks/selftest/$(1).log"; exit 1; }

# the bad layouts are made from the tile's, on which the layout checks run in minutes rather than hours
BAD_LAYOUT_GDS ?= build/corr_tile/final.gds
BAD_LAYOUT_TOP ?= corr_tile

checks-selftest:
	$(call fails,flat_timing,check-flat FLAT_SLACK_LIMIT=10)
	$(call fails,skew,check-skew SKEW_LIMIT=0.001)
	$(call fails,utilization,check-utilization TILE_UTILIZATION_TARGET=70 TOP_UTILIZATION_TARGET=30 CHANNEL_LIMIT=30)
	$(call fails,tm2_spacing,check-tm2 TM2_WIDE=3)
	@mkdir -p build/checks/selftest
	sed '/^ *- spare_[a-z_0-9]*_dfr_0 /s/+ FIXED/+ PLACED/' $(SPARES_TOP_DEF) >build/checks/selftest/spares_moved.def
	$(call fails,spares,check-spares SPARES_TOP_DEF=build/checks/selftest/spares_moved.def)
	awk 'NR == 2 {held = $$0; next} NR == 3 {print; print held; next} {print}' $(PIN_ORDER_REFERENCE) \
		>build/checks/selftest/pin_order_swapped.txt
	$(call fails,pin_order,check-pin-order PIN_ORDER_REFERENCE=build/checks/selftest/pin_order_swapped.txt)
	$(KLAYOUT_PYTHON) checks/bad_layout.py fill --gds $(BAD_LAYOUT_GDS) --top $(BAD_LAYOUT_TOP) \
		--out build/checks/selftest/fill_close.gds
	$(call fails,drc_windows,check-drc-windows TOP_GDS=build/checks/selftest/fill_close.gds \
		DRC_WINDOWS_TOP=$(BAD_LAYOUT_TOP) DRC_WINDOWS_WORK=build/checks/selftest/drc_windows)
	$(KLAYOUT_PYTHON) checks/bad_layout.py antenna --gds $(BAD_LAYOUT_GDS) --top $(BAD_LAYOUT_TOP) \
		--out build/checks/selftest/antenna_wire.gds
	$(call fails,antenna_strict,check-antenna-strict TOP_GDS=build/checks/selftest/antenna_wire.gds \
		ANTENNA_TOP=$(BAD_LAYOUT_TOP) ANTENNA_WORK=build/checks/selftest/antenna_strict)
	@echo "checks-selftest: every check failed on its bad input"
