THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# $(call openroad,SCRIPT,LOG,ENVIRONMENT)
openroad = @echo "$(1) -> $(2)"; $(3) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) >$(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }

# $(call yosys,SCRIPT,LOG,ENVIRONMENT)
yosys = @echo "$(1) -> $(2)"; $(3) TMPDIR=/tmp $(YOSYS) -c $(1) >$(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }

# content stamps
# $(call stamp,STAMP,FILES,TEXT) writes the sha256 of the files and the text to STAMP, and only when they changed,
# so a stage that depends on its stamp, made under FORCE, is redone when its inputs change and not when their dates do.
# the previous stage's stamp goes among the files and its checkpoint after a |, and each stamp is a target of its own rule.
stamp = @mkdir -p $(dir $(1)); { sha256sum $(2); echo '$(3)'; } >$(1).next || exit 1; \
	if cmp -s $(1).next $(1); then rm $(1).next; else mv $(1).next $(1); echo "$(1): inputs changed"; fi

.PHONY: FORCE
FORCE:

TILE := build/corr_tile
TILE_STAMPS := $(TILE)/stamps
# the tile's stages run at a fixed thread count, since placement, the clock tree and routing repeat exactly only at
# the count that they were made with (the tile of tile_signoff7 was made at 8)
TILE_THREADS ?= 8
$(TILE)/%: override THREADS = $(TILE_THREADS)
TILE_SETTINGS ?= flow/corr_tile/settings.tcl
TILE_ENV = SETTINGS=$(TILE_SETTINGS)
TILE_RTL := $(shell cat flow/corr_tile/rtl.f)
TILE_SDC := constraints/corr_tile_func.sdc constraints/corr_tile_shift.sdc constraints/corr_tile_ports.sdc
TILE_COMMON := flow/kit.tcl flow/common.tcl $(TILE_SETTINGS)
TILE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# 4_place or 5_cts gives the top early views, before the tile is routed
TILE_VIEW_STAGE ?= final
TILE_VIEWS := $(TILE)/views/corr_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/views/corr_tile_$(corner).lib)
TILE_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(TILE)/reports/$(1)_$(mode)$(if $(filter fast,$(corner)),_fast).metrics))

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-final tile-gds tile-views tile-check

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-place: $(TILE)/4_place.odb $(TILE)/reports/4_place_func.metrics $(TILE)/reports/4_place_shift.metrics $(TILE)/reports/4_place_ir.rpt
tile-cts: $(TILE)/5_cts.odb $(call TILE_REPORTS,5_cts)
tile-route: $(TILE)/6_route.odb $(call TILE_REPORTS,6_route)
tile-final: $(TILE)/final.odb $(TILE)/final.gds $(TILE)/final.v $(call TILE_REPORTS,final) $(TILE)/reports/final_ir.rpt
tile-gds: $(TILE)/final.gds
tile-views: $(TILE_VIEWS)

# synthesis
$(TILE_STAMPS)/1_synth: FORCE
	$(call stamp,$@,flow/synth.tcl flow/kit.tcl $(TILE_SETTINGS) flow/corr_tile/rtl.f $(TILE_RTL))

$(TILE)/1_synth.v: $(TILE_STAMPS)/1_synth
	@mkdir -p $(TILE)/logs
	$(call yosys,flow/synth.tcl,$(TILE)/logs/1_synth.log,$(TILE_ENV))

# floorplan, grid and placement
$(TILE_STAMPS)/2_floorplan: $(TILE_STAMPS)/1_synth FORCE
	$(call stamp,$@,$< flow/floorplan.tcl flow/corr_tile/plan.tcl $(TILE_COMMON) $(TILE_SDC))

$(TILE)/2_floorplan.odb: $(TILE_STAMPS)/2_floorplan | $(TILE)/1_synth.v
	$(call openroad,flow/floorplan.tcl,$(TILE)/logs/2_floorplan.log,$(TILE_ENV))

$(TILE_STAMPS)/3_pdn: $(TILE_STAMPS)/2_floorplan FORCE
	$(call stamp,$@,$< flow/pdn.tcl flow/corr_tile/grid.tcl $(TILE_COMMON) $(TILE_SDC))

$(TILE)/3_pdn.odb: $(TILE_STAMPS)/3_pdn | $(TILE)/2_floorplan.odb
	$(call openroad,flow/pdn.tcl,$(TILE)/logs/3_pdn.log,$(TILE_ENV))

$(TILE_STAMPS)/4_place: $(TILE_STAMPS)/3_pdn FORCE
	$(call stamp,$@,$< flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(TILE_COMMON) $(TILE_SDC))

$(TILE)/4_place.odb: $(TILE_STAMPS)/4_place | $(TILE)/3_pdn.odb
	$(call openroad,flow/place.tcl,$(TILE)/logs/4_place.log,$(TILE_ENV))

# clock tree and routing
$(TILE_STAMPS)/5_cts: $(TILE_STAMPS)/4_place FORCE
	$(call stamp,$@,$< flow/cts.tcl $(TILE_COMMON) $(TILE_SDC))

$(TILE)/5_cts.odb: $(TILE_STAMPS)/5_cts | $(TILE)/4_place.odb
	$(call openroad,flow/cts.tcl,$(TILE)/logs/5_cts.log,$(TILE_ENV))

$(TILE_STAMPS)/6_route: $(TILE_STAMPS)/5_cts FORCE
	$(call stamp,$@,$< flow/route.tcl flow/antenna_passes.tcl $(TILE_COMMON) $(TILE_SDC))

$(TILE)/6_route.odb: $(TILE_STAMPS)/6_route | $(TILE)/5_cts.odb
	$(call openroad,flow/route.tcl,$(TILE)/logs/6_route.log,$(TILE_ENV))

# eco rounds on the routed database, each extracted with the fill that it would get, and the last round's fill
$(TILE_STAMPS)/final: $(TILE_STAMPS)/6_route FORCE
	$(call stamp,$@,$< flow/eco.tcl flow/eco_common.tcl flow/antenna_passes.tcl flow/extract.tcl flow/fill.tcl flow/fill.py flow/stream.py flow/strap_channels.tcl \
		$(TILE_COMMON) $(TILE_SDC))

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE_STAMPS)/final | $(TILE)/6_route.odb
	$(call openroad,flow/eco.tcl,$(TILE)/logs/final_eco.log,$(TILE_ENV))

$(TILE_STAMPS)/gds: $(TILE_STAMPS)/final FORCE
	$(call stamp,$@,$< flow/stream.py)

$(TILE)/final.gds: $(TILE_STAMPS)/gds | $(TILE)/final.def
	@echo "flow/stream.py -> $(TILE)/logs/final_gds.log"
	@$(KLAYOUT_PYTHON) flow/stream.py --def $(TILE)/final.def --out $@ >$(TILE)/logs/final_gds.log 2>&1 \
		|| { tail -n 30 $(TILE)/logs/final_gds.log; echo "failed, see $(TILE)/logs/final_gds.log"; exit 1; }

# reports of a stage, slow corner unless the name ends in _fast
# make would redo every report but the first after a stamp that a pattern rule finds, so each stage's stamps are spelt out
define tile_report_stamps
$(TILE_STAMPS)/$(1)_report: $(TILE_STAMPS)/$(1) FORCE
	$$(call stamp,$$@,$$< flow/report.tcl $$(TILE_COMMON) $$(TILE_SDC))

$(TILE_STAMPS)/$(1)_ir: $(TILE_STAMPS)/$(1) FORCE
	$$(call stamp,$$@,$$< flow/ir.tcl $$(TILE_COMMON) $$(TILE_SDC))
endef
$(foreach stage,4_place 5_cts 6_route final,$(eval $(call tile_report_stamps,$(stage))))

$(TILE)/reports/%_func.metrics: $(TILE_STAMPS)/%_report | $(TILE)/%.odb
	$(call openroad,flow/report.tcl,$(TILE)/logs/$*_report_func.log,$(TILE_ENV) STAGE=$* MODE=func)

$(TILE)/reports/%_shift.metrics: $(TILE_STAMPS)/%_report | $(TILE)/%.odb
	$(call openroad,flow/report.tcl,$(TILE)/logs/$*_report_shift.log,$(TILE_ENV) STAGE=$* MODE=shift)

$(TILE)/reports/%_func_fast.metrics: $(TILE_STAMPS)/%_report | $(TILE)/%.odb
	$(call openroad,flow/report.tcl,$(TILE)/logs/$*_report_func_fast.log,$(TILE_ENV) STAGE=$* MODE=func CORNER=fast)

$(TILE)/reports/%_shift_fast.metrics: $(TILE_STAMPS)/%_report | $(TILE)/%.odb
	$(call openroad,flow/report.tcl,$(TILE)/logs/$*_report_shift_fast.log,$(TILE_ENV) STAGE=$* MODE=shift CORNER=fast)

$(TILE)/reports/%_ir.rpt: $(TILE_STAMPS)/%_ir | $(TILE)/%.odb
	$(call openroad,flow/ir.tcl,$(TILE)/logs/$*_ir.log,$(TILE_ENV) STAGE=$*)

# views for the top, each liberty in a session of its own
$(TILE_STAMPS)/views: $(TILE_STAMPS)/$(TILE_VIEW_STAGE) FORCE
	$(call stamp,$@,$< flow/views.tcl flow/fill.tcl flow/lef_antenna.py flow/strap_channels.tcl $(TILE_COMMON) \
		$(TILE_SDC),$(TILE_VIEW_STAGE))

$(TILE)/views/corr_tile_%.lib: $(TILE_STAMPS)/views | $(TILE)/$(TILE_VIEW_STAGE).odb
	$(call openroad,flow/views.tcl,$(TILE)/logs/views_$*.log,$(TILE_ENV) STAGE=$(TILE_VIEW_STAGE) CORNER=$*)

$(TILE)/views/corr_tile.lef: $(TILE_STAMPS)/views | $(TILE)/$(TILE_VIEW_STAGE).odb
	$(call openroad,flow/views.tcl,$(TILE)/logs/views_lef.log,$(TILE_ENV) STAGE=$(TILE_VIEW_STAGE))

# the floorplan and scan targets, on the placed tile unless another stage is named
TILE_CHECK_STAGE ?= 4_place
tile-check: $(TILE)/$(TILE_CHECK_STAGE).odb $(TILE)/1_synth.v
	$(call openroad,flow/corr_tile/check.tcl,$(TILE)/logs/check.log,$(TILE_ENV) STAGE=$(TILE_CHECK_STAGE))
	@grep "^check" $(TILE)/logs/check.log
