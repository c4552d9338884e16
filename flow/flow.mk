THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys

# $(call openroad,SCRIPT,LOG,ENVIRONMENT)
openroad = @echo "$(1) -> $(2)"; $(3) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) >$(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }

# $(call yosys,SCRIPT,LOG,ENVIRONMENT)
yosys = @echo "$(1) -> $(2)"; $(3) TMPDIR=/tmp $(YOSYS) -c $(1) >$(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }

TILE := build/corr_tile
TILE_SETTINGS ?= flow/corr_tile/settings.tcl
TILE_ENV = SETTINGS=$(TILE_SETTINGS)
TILE_RTL := $(shell cat flow/corr_tile/rtl.f)
TILE_SDC := constraints/corr_tile_func.sdc constraints/corr_tile_shift.sdc constraints/corr_tile_ports.sdc
TILE_COMMON := flow/kit.tcl flow/common.tcl $(TILE_SETTINGS)
TILE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TILE_VIEW_STAGE ?= 4_place
TILE_VIEWS := $(TILE)/views/corr_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/views/corr_tile_$(corner).lib)

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-views tile-check

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-place: $(TILE)/4_place.odb $(TILE)/reports/4_place_func.metrics $(TILE)/reports/4_place_shift.metrics $(TILE)/reports/4_place_ir.rpt
tile-views: $(TILE_VIEWS)

$(TILE)/1_synth.v: flow/synth.tcl flow/kit.tcl $(TILE_SETTINGS) flow/corr_tile/rtl.f $(TILE_RTL)
	@mkdir -p $(TILE)/logs
	$(call yosys,flow/synth.tcl,$(TILE)/logs/1_synth.log,$(TILE_ENV))

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/floorplan.tcl flow/corr_tile/plan.tcl $(TILE_COMMON) $(TILE_SDC)
	$(call openroad,flow/floorplan.tcl,$(TILE)/logs/2_floorplan.log,$(TILE_ENV))

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb flow/pdn.tcl flow/corr_tile/grid.tcl $(TILE_COMMON) $(TILE_SDC)
	$(call openroad,flow/pdn.tcl,$(TILE)/logs/3_pdn.log,$(TILE_ENV))

$(TILE)/4_place.odb: $(TILE)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(TILE_COMMON) $(TILE_SDC)
	$(call openroad,flow/place.tcl,$(TILE)/logs/4_place.log,$(TILE_ENV))

$(TILE)/reports/4_place_%.metrics: $(TILE)/4_place.odb flow/report.tcl $(TILE_COMMON) $(TILE_SDC)
	$(call openroad,flow/report.tcl,$(TILE)/logs/4_place_report_$*.log,$(TILE_ENV) STAGE=4_place MODE=$*)

$(TILE)/reports/4_place_ir.rpt: $(TILE)/4_place.odb flow/ir.tcl $(TILE_COMMON) $(TILE_SDC)
	$(call openroad,flow/ir.tcl,$(TILE)/logs/4_place_ir.log,$(TILE_ENV) STAGE=4_place)

$(TILE)/views/corr_tile_%.lib: $(TILE)/$(TILE_VIEW_STAGE).odb flow/views.tcl $(TILE_COMMON) $(TILE_SDC)
	$(call openroad,flow/views.tcl,$(TILE)/logs/views_$*.log,$(TILE_ENV) STAGE=$(TILE_VIEW_STAGE) CORNER=$*)

$(TILE)/views/corr_tile.lef: $(TILE)/$(TILE_VIEW_STAGE).odb flow/views.tcl $(TILE_COMMON)
	$(call openroad,flow/views.tcl,$(TILE)/logs/views_lef.log,$(TILE_ENV) STAGE=$(TILE_VIEW_STAGE))

tile-check: $(TILE)/4_place.odb $(TILE)/1_synth.v
	$(call openroad,flow/corr_tile/check.tcl,$(TILE)/logs/check.log,$(TILE_ENV) STAGE=4_place)
	@grep "^check" $(TILE)/logs/check.log
