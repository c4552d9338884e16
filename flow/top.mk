THREADS ?= 4
PYTHON ?= python3
KLAYOUT ?= klayout

TOP := build/corr_top
TOP_SETTINGS ?= flow/corr_top/settings.tcl
TOP_ENV = SETTINGS=$(TOP_SETTINGS)
TOP_RTL := $(filter-out rtl/corr_tile.sv rtl/corr_lag.sv rtl/corr_dump.sv rtl/corr_delay_line.sv,$(wildcard rtl/corr_*.sv))
TOP_SDC := constraints/corr_top_func.sdc constraints/corr_top_shift.sdc constraints/corr_top_common.sdc
TOP_COMMON := flow/kit.tcl flow/common.tcl $(TOP_SETTINGS)

# the tile's views once its flow has written them, else a placeholder of the tile's planned size
ifneq ($(wildcard build/corr_tile/views/corr_tile.lef),)
TOP_TILE_VIEWS := build/corr_tile/views/corr_tile.lef $(wildcard build/corr_tile/views/corr_tile_*.lib)
else
TOP_TILE_VIEWS := $(TOP)/tile_placeholder.lef
endif

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-picture

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb $(TOP)/reports/4_place_func.metrics $(TOP)/reports/4_place_shift.metrics \
	$(TOP)/reports/4_place.check
top-check: $(TOP)/reports/4_place.check
top-picture: $(TOP)/reports/placed.png

$(TOP)/tile_placeholder.lef: flow/corr_top/tile_placeholder.py rtl/corr_tile.sv flow/corr_tile/settings.tcl
	@mkdir -p $(TOP)
	$(PYTHON) flow/corr_top/tile_placeholder.py --rtl rtl/corr_tile.sv \
		$$(sed -n 's/^set die_area {0 0 \([0-9.]*\) \([0-9.]*\)}/--width \1 --height \2/p' flow/corr_tile/settings.tcl) \
		--out $(TOP)

$(TOP)/1_synth.v: flow/synth.tcl $(TOP_COMMON) $(TOP_RTL) $(TOP_TILE_VIEWS)
	@mkdir -p $(TOP)/logs
	$(call yosys,flow/synth.tcl,$(TOP)/logs/1_synth.log,$(TOP_ENV))

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/corr_top/floorplan.tcl $(TOP_COMMON) $(TOP_SDC)
	$(call openroad,flow/corr_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log,$(TOP_ENV))

# the floorplan is held to its targets before the grid goes on it
$(TOP)/reports/%.check: $(TOP)/%.odb flow/corr_top/check.tcl $(TOP_COMMON) $(TOP_SDC)
	$(call openroad,flow/corr_top/check.tcl,$(TOP)/logs/$*_check.log,$(TOP_ENV) STAGE=$*)
	@grep "^check" $(TOP)/logs/$*_check.log | tee $@

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pdn.tcl flow/corr_top/grid.tcl $(TOP_COMMON) $(TOP_SDC) \
		| $(TOP)/reports/2_floorplan.check
	$(call openroad,flow/pdn.tcl,$(TOP)/logs/3_pdn.log,$(TOP_ENV))

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb flow/corr_top/place.tcl flow/corr_top/scan.tcl $(TOP_COMMON) $(TOP_SDC)
	$(call openroad,flow/corr_top/place.tcl,$(TOP)/logs/4_place.log,$(TOP_ENV))

$(TOP)/reports/4_place_%.metrics: $(TOP)/4_place.odb flow/report.tcl $(TOP_COMMON) $(TOP_SDC)
	$(call openroad,flow/report.tcl,$(TOP)/logs/4_place_report_$*.log,$(TOP_ENV) STAGE=4_place MODE=$*)

$(TOP)/reports/placed.png: $(TOP)/4_place.odb flow/corr_top/picture.tcl flow/corr_top/picture.py $(TOP_COMMON)
	$(call openroad,flow/corr_top/picture.tcl,$(TOP)/logs/picture.log,$(TOP_ENV) STAGE=4_place KLAYOUT=$(KLAYOUT))
