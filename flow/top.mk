THREADS ?= 4
PYTHON ?= python3
KLAYOUT ?= klayout
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

TOP := build/corr_top
# the top's stages run at a fixed thread count of their own, since placement, the tree and routing repeat exactly
# only at one count, and the detailed route of the top takes hours at four
TOP_THREADS ?= 8
$(TOP)/%: override THREADS = $(TOP_THREADS)
TOP_STAMPS := $(TOP)/stamps
HANDOFF := build/handoff
TOP_HANDOFF := $(HANDOFF)
TOP_SETTINGS ?= flow/corr_top/settings.tcl
TOP_ENV = SETTINGS=$(TOP_SETTINGS)
TOP_RTL := $(filter-out rtl/corr_tile.sv rtl/corr_lag.sv rtl/corr_dump.sv rtl/corr_delay_line.sv,$(wildcard rtl/corr_*.sv))
TOP_SDC := constraints/corr_top_func.sdc constraints/corr_top_shift.sdc constraints/corr_top_common.sdc
TOP_COMMON := flow/kit.tcl flow/common.tcl $(TOP_SETTINGS)
TOP_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TILE_GDS := build/corr_tile/final.gds

# the tile's views once its flow has written them, else a placeholder of the tile's planned size
# the tile's views are read, never made, by the top's rules: the tile flow writes them
ifneq ($(wildcard build/corr_tile/views/corr_tile.lef),)
TOP_TILE_VIEWS := build/corr_tile/views/corr_tile.lef $(wildcard build/corr_tile/views/corr_tile_*.lib)
# the tile's insertion after its clock pin, by the pin's edge, which the tree and eco stages balance on
TOP_TILE_TABLES := $(wildcard build/corr_tile/views/corr_tile_*.insertion)
TOP_PLACEHOLDER :=
else
TOP_TILE_VIEWS := $(TOP)/tile_placeholder.lef
TOP_TILE_TABLES :=
TOP_PLACEHOLDER := $(TOP)/tile_placeholder.lef
endif

# reports of a stage in both modes, slow corner, and fast too once the tree is built
TOP_REPORTS = $(foreach mode,func shift,$(TOP)/reports/$(1)_$(mode).metrics $(if $(2),$(TOP)/reports/$(1)_$(mode)_fast.metrics))

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-picture top-cts top-route top-final top-gds \
	top-routed-picture top-handoff handoff

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb $(call TOP_REPORTS,4_place) $(TOP)/reports/4_place.check
top-check: $(TOP)/reports/4_place.check
top-picture: $(TOP)/reports/placed.png
top-cts: $(TOP)/5_cts.odb $(call TOP_REPORTS,5_cts,fast)
top-route: $(TOP)/6_route.odb $(call TOP_REPORTS,6_route,fast)
top-final: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.v $(call TOP_REPORTS,final,fast)
top-gds: $(TOP)/final.gds
top-routed-picture: $(TOP)/reports/routed.png
top-handoff: $(TOP_HANDOFF)/corr_top_spares.csv $(TOP_HANDOFF)/corr_top.gds $(TOP_HANDOFF)/corr_top.lef $(TOP_HANDOFF)/corr_top.v $(TOP_HANDOFF)/corr_top.sdc $(TOP_HANDOFF)/corr_top_shift.sdc \
	$(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/corr_top_$(corner).lib $(TOP_HANDOFF)/corr_top_$(corner)_early.lib \
		$(TOP_HANDOFF)/corr_top_$(corner).spef)

$(TOP)/tile_placeholder.lef: flow/corr_top/tile_placeholder.py rtl/corr_tile.sv flow/corr_tile/settings.tcl
	@mkdir -p $(TOP)
	$(PYTHON) flow/corr_top/tile_placeholder.py --rtl rtl/corr_tile.sv \
		$$(sed -n 's/^set die_area {0 0 \([0-9.]*\) \([0-9.]*\)}/--width \1 --height \2/p' flow/corr_tile/settings.tcl) \
		--out $(TOP)

# synthesis
$(TOP_STAMPS)/1_synth: FORCE
	$(call stamp,$@,flow/synth.tcl $(TOP_COMMON) $(TOP_RTL) $(TOP_TILE_VIEWS))

$(TOP_STAMPS)/1_synth: | $(TOP_PLACEHOLDER)

$(TOP)/1_synth.v: $(TOP_STAMPS)/1_synth
	@mkdir -p $(TOP)/logs
	$(call yosys,flow/synth.tcl,$(TOP)/logs/1_synth.log,$(TOP_ENV))

# floorplan, grid and placement
$(TOP_STAMPS)/2_floorplan: $(TOP_STAMPS)/1_synth FORCE
	$(call stamp,$@,$< flow/corr_top/floorplan.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan | $(TOP)/1_synth.v
	$(call openroad,flow/corr_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log,$(TOP_ENV))

# the floorplan is held to its targets before the grid goes on it, the placement after it
# $(call top_check,STAGE)
define top_check
$(TOP_STAMPS)/$(1)_check: $(TOP_STAMPS)/$(1) FORCE
	$$(call stamp,$$@,$$< flow/corr_top/check.tcl flow/spares.tcl flow/corr_top/scan.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/reports/$(1).check: $(TOP_STAMPS)/$(1)_check | $(TOP)/$(1).odb
	$$(call openroad,flow/corr_top/check.tcl,$(TOP)/logs/$(1)_check.log,$(TOP_ENV) STAGE=$(1))
	@grep "^check" $(TOP)/logs/$(1)_check.log | tee $$@
endef
$(foreach stage,2_floorplan 4_place,$(eval $(call top_check,$(stage))))

$(TOP_STAMPS)/3_pdn: $(TOP_STAMPS)/2_floorplan FORCE
	$(call stamp,$@,$< flow/pdn.tcl flow/corr_top/grid.tcl flow/strap_channels.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/3_pdn.odb: $(TOP_STAMPS)/3_pdn | $(TOP)/2_floorplan.odb $(TOP)/reports/2_floorplan.check
	$(call openroad,flow/pdn.tcl,$(TOP)/logs/3_pdn.log,$(TOP_ENV))

$(TOP_STAMPS)/4_place: $(TOP_STAMPS)/3_pdn FORCE
	$(call stamp,$@,$< flow/corr_top/place.tcl flow/corr_top/scan.tcl flow/spares.tcl flow/corr_top/bit_spares.tcl $(TOP_COMMON) $(TOP_SDC) build/corr_tile/1_synth.v)

$(TOP)/4_place.odb: $(TOP_STAMPS)/4_place | $(TOP)/3_pdn.odb
	$(call openroad,flow/corr_top/place.tcl,$(TOP)/logs/4_place.log,$(TOP_ENV))

# clock tree, then hold in shift mode in a session of its own, since the two modes' constraints can't share one
$(TOP_STAMPS)/5_cts: $(TOP_STAMPS)/4_place FORCE
	$(call stamp,$@,$< flow/corr_top/cts.tcl flow/corr_top/shift_hold.tcl flow/corr_top/corners.tcl \
		$(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_TILE_TABLES))

$(TOP)/5_cts.odb: $(TOP_STAMPS)/5_cts | $(TOP)/4_place.odb
	$(call openroad,flow/corr_top/cts.tcl,$(TOP)/logs/5_1_cts.log,$(TOP_ENV))
	$(call openroad,flow/corr_top/shift_hold.tcl,$(TOP)/logs/5_2_shift_hold.log,$(TOP_ENV))

$(TOP_STAMPS)/6_route: $(TOP_STAMPS)/5_cts FORCE
	$(call stamp,$@,$< flow/corr_top/route.tcl flow/corr_top/pin_diodes.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/6_route.odb: $(TOP_STAMPS)/6_route | $(TOP)/5_cts.odb
	$(call openroad,flow/corr_top/route.tcl,$(TOP)/logs/6_route.log,$(TOP_ENV))

# eco rounds on the routed database, each extracted with the fill that it would get, and the last round's fill
$(TOP_STAMPS)/7_eco: $(TOP_STAMPS)/6_route FORCE
	$(call stamp,$@,$< flow/corr_top/eco.tcl flow/eco_common.tcl flow/corr_top/route_round.tcl flow/corr_top/corners.tcl flow/extract.tcl flow/fill.tcl flow/fill.py flow/strap_channels.tcl \
		flow/corr_top/stream.py $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_TABLES) $(TILE_GDS) $(SRAM_GDS) $(CELL_GDS))

$(TOP)/7_eco.odb $(TOP)/7_eco.def $(TOP)/7_eco.v $(TOP)/7_eco.spef $(TOP)/7_eco_activ.gds &: $(TOP_STAMPS)/7_eco | $(TOP)/6_route.odb
	$(call openroad,flow/corr_top/eco.tcl,$(TOP)/logs/final_eco.log,$(TOP_ENV))

# the last fixes on the eco's database: scan net names, clock-pin slew and antennas, then hold in a session of its own
# and the fill again
$(TOP_STAMPS)/final: $(TOP_STAMPS)/7_eco FORCE
	$(call stamp,$@,$< flow/corr_top/finish.tcl flow/corr_top/pin_diodes.tcl flow/corr_top/finish_session.tcl flow/corr_top/finish_hold.tcl flow/corr_top/unrouted.tcl flow/corr_top/finish_slew.tcl flow/corr_top/finish_tiles.tcl flow/corr_top/route_round.tcl flow/extract.tcl flow/fill.tcl flow/fill.py flow/strap_channels.tcl \
		flow/corr_top/stream.py $(TOP_COMMON) $(TOP_SDC) $(TILE_GDS) $(SRAM_GDS) $(CELL_GDS))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final_activ.gds &: $(TOP_STAMPS)/final | $(TOP)/7_eco.odb
	$(call openroad,flow/corr_top/finish.tcl,$(TOP)/logs/final_finish.log,$(TOP_ENV))

# the tile's and the kit's gds merged into the stream, with the front-end fill
$(TOP_STAMPS)/gds: $(TOP_STAMPS)/final FORCE
	$(call stamp,$@,$< flow/corr_top/stream.py $(TILE_GDS) $(SRAM_GDS) $(CELL_GDS))

$(TOP)/final.gds: $(TOP_STAMPS)/gds | $(TOP)/final.def
	@echo "flow/corr_top/stream.py -> $(TOP)/logs/final_gds.log"
	@$(KLAYOUT_PYTHON) flow/corr_top/stream.py --def $(TOP)/final.def --out $@ \
		--gds $(TILE_GDS) $(SRAM_GDS) $(CELL_GDS) $(TOP)/final_activ.gds >$(TOP)/logs/final_gds.log 2>&1 \
		|| { tail -n 30 $(TOP)/logs/final_gds.log; echo "failed, see $(TOP)/logs/final_gds.log"; exit 1; }

# reports of a stage, slow corner unless the name ends in _fast
# every report has a stamp of its own, since make remakes the second of two targets that share a stamp remade in the run
# $(call top_report,STAGE,MODE,_fast or nothing)
define top_report
$(TOP_STAMPS)/$(1)_$(2)$(3)_report: $(TOP_STAMPS)/$(1) FORCE
	$$(call stamp,$$@,$$< flow/report.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP)/reports/$(1)_$(2)$(3).metrics: $(TOP_STAMPS)/$(1)_$(2)$(3)_report | $(TOP)/$(1).odb
	$$(call openroad,flow/report.tcl,$(TOP)/logs/$(1)_report_$(2)$(3).log,$(TOP_ENV) STAGE=$(1) MODE=$(2)$(if $(3), CORNER=fast))
endef
$(foreach mode,func shift,$(eval $(call top_report,4_place,$(mode),)))
$(foreach stage,5_cts 6_route final,$(foreach mode,func shift,$(foreach corner,_fast,\
	$(eval $(call top_report,$(stage),$(mode),)) $(eval $(call top_report,$(stage),$(mode),$(corner))))))

# pictures
$(TOP_STAMPS)/placed_picture: $(TOP_STAMPS)/4_place FORCE
	$(call stamp,$@,$< flow/corr_top/picture.tcl flow/corr_top/picture.py flow/corr_top/picture_view.py $(TOP_COMMON))

$(TOP)/reports/placed.png: $(TOP_STAMPS)/placed_picture | $(TOP)/4_place.odb
	$(call openroad,flow/corr_top/picture.tcl,$(TOP)/logs/picture.log,$(TOP_ENV) STAGE=4_place KLAYOUT=$(KLAYOUT))

# $(call routed_picture,BUILD,STAMPS): the routed picture of a build's GDS
define routed_picture
$(2)/routed_picture: $(2)/gds FORCE
	$$(call stamp,$$@,$$< flow/corr_top/routed_picture.py flow/corr_top/picture_view.py)

$(1)/reports/routed.png: $(2)/routed_picture | $(1)/final.gds
	@echo "flow/corr_top/routed_picture.py -> $(1)/logs/routed_picture.log"
	@$$(KLAYOUT) -zz -r flow/corr_top/routed_picture.py -rd gds=$(1)/final.gds -rd image=$$@ \
		>$(1)/logs/routed_picture.log 2>&1 \
		|| { tail -n 30 $(1)/logs/routed_picture.log; echo "failed, see $(1)/logs/routed_picture.log"; exit 1; }
endef
$(eval $(call routed_picture,$(TOP),$(TOP_STAMPS)))

# hand-off views of the top, each liberty in a session with its corner alone
$(TOP_STAMPS)/handoff_gds: $(TOP_STAMPS)/gds FORCE
	$(call stamp,$@,$<)

$(TOP_HANDOFF)/corr_top.gds: $(TOP_STAMPS)/handoff_gds | $(TOP)/final.gds
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP)/final.gds $@

$(TOP_STAMPS)/handoff: $(TOP_STAMPS)/final FORCE
	$(call stamp,$@,$< flow/corr_top/handoff.tcl flow/lef_antenna.py $(TOP_COMMON) $(TOP_SDC))

$(TOP_HANDOFF)/corr_top.lef $(TOP_HANDOFF)/corr_top.v $(TOP_HANDOFF)/corr_top.sdc &: $(TOP_STAMPS)/handoff | $(TOP)/final.odb
	@mkdir -p $(TOP_HANDOFF)
	$(call openroad,flow/corr_top/handoff.tcl,$(TOP)/logs/handoff.log,$(TOP_ENV) HANDOFF=$(TOP_HANDOFF))

$(TOP_HANDOFF)/corr_top_shift.sdc: $(TOP_STAMPS)/handoff | $(TOP)/final.odb
	@mkdir -p $(TOP_HANDOFF)
	$(call openroad,flow/corr_top/handoff.tcl,$(TOP)/logs/handoff_shift.log,$(TOP_ENV) HANDOFF=$(TOP_HANDOFF) MODE=shift)

# $(call top_view,CORNER)
define top_view
$(TOP_STAMPS)/handoff_$(1): $(TOP_STAMPS)/final FORCE
	$$(call stamp,$$@,$$< flow/corr_top/handoff.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP_HANDOFF)/corr_top_$(1).lib $(TOP_HANDOFF)/corr_top_$(1)_early.lib $(TOP_HANDOFF)/corr_top_$(1).spef &: $(TOP_STAMPS)/handoff_$(1) | $(TOP)/final.odb
	@mkdir -p $(TOP_HANDOFF)
	$$(call openroad,flow/corr_top/handoff.tcl,$(TOP)/logs/handoff_$(1).log,$(TOP_ENV) HANDOFF=$(TOP_HANDOFF) CORNER=$(1))
endef
$(foreach corner,$(TOP_CORNERS),$(eval $(call top_view,$(corner))))

# the release's hand-off: the top's views and both levels' spares
handoff: $(HANDOFF)/corr_tile_spares.csv top-handoff

# metal-only eco of a released top, in a build of its own
# the start is read and never made here, since an eco is judged against the layout that was released
TOP_ECO_START ?= $(TOP)/final.odb
TOP_ECO_ACTIV ?= $(dir $(TOP_ECO_START))final_activ.gds
# without an edit list of its own, the stage makes the trial change: the revision raised from 0x03 to 0x04 by the
# spare ties, with the list written from the start's DEF
TOP_ECO_BUILD ?= build/corr_top_eco
TOP_ECO_TRIAL := $(TOP_ECO_BUILD)/revision_trial.edits
TOP_ECO_EDITS ?= $(TOP_ECO_TRIAL)
TOP_ECO_SDC_FUNC ?= constraints/corr_top_func.sdc
TOP_ECO_SDC_SHIFT ?= constraints/corr_top_shift.sdc
TOP_ECO_THREADS ?= 8
$(TOP_ECO_BUILD)/%: override THREADS = $(TOP_ECO_THREADS)
TOP_ECO_STAMPS := $(TOP_ECO_BUILD)/stamps
TOP_ECO_HANDOFF := $(TOP_ECO_BUILD)/handoff
TOP_ECO_INPUTS := $(sort $(TOP_ECO_SDC_FUNC) $(TOP_ECO_SDC_SHIFT) $(TOP_SDC))
TOP_ECO_ENV = $(TOP_ENV) ECO_BUILD=$(TOP_ECO_BUILD) ECO_SDC_FUNC=$(TOP_ECO_SDC_FUNC) ECO_SDC_SHIFT=$(TOP_ECO_SDC_SHIFT)
ifeq ($(abspath $(TOP_ECO_BUILD)),$(abspath $(TOP)))
$(error TOP_ECO_BUILD is the release's build, and an eco writes into a build of its own)
endif

.PHONY: top-metal-eco top-metal-eco-handoff

top-metal-eco: $(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/synth/1_synth.v top-metal-eco-handoff

# the current rtl's synthesis, which the change is proved equal to
$(TOP_ECO_STAMPS)/synth: FORCE
	$(call stamp,$@,flow/synth.tcl $(TOP_COMMON) $(TOP_RTL) $(TOP_TILE_VIEWS))

$(TOP_ECO_BUILD)/synth/1_synth.v: $(TOP_ECO_STAMPS)/synth
	@mkdir -p $(TOP_ECO_BUILD)/logs
	$(call yosys,flow/synth.tcl,$(TOP_ECO_BUILD)/logs/synth.log,$(TOP_ENV) SYNTH_CURRENT=$(TOP_ECO_BUILD)/synth)
top-metal-eco-handoff: $(TOP_ECO_HANDOFF)/corr_top_spares.csv $(TOP_ECO_HANDOFF)/corr_top.gds $(TOP_ECO_HANDOFF)/corr_top.lef $(TOP_ECO_HANDOFF)/corr_top.v \
	$(TOP_ECO_HANDOFF)/corr_top.sdc $(TOP_ECO_HANDOFF)/corr_top_shift.sdc \
	$(foreach corner,$(TOP_CORNERS),$(TOP_ECO_HANDOFF)/corr_top_$(corner).lib $(TOP_ECO_HANDOFF)/corr_top_$(corner)_early.lib \
		$(TOP_ECO_HANDOFF)/corr_top_$(corner).spef)

$(TOP_ECO_TRIAL): $(dir $(TOP_ECO_START))final.def runs/eco_trial/revision_edits.py
	@mkdir -p $(dir $@)
	$(PYTHON) runs/eco_trial/revision_edits.py --def $< --old 0x03 --new 0x04 >$@

$(TOP_ECO_STAMPS)/metal_eco: FORCE | $(TOP_ECO_EDITS)
	$(if $(TOP_ECO_EDITS),,$(error TOP_ECO_EDITS names no edit list))
	$(call stamp,$@,$(TOP_ECO_START) $(TOP_ECO_ACTIV) $(TOP_ECO_EDITS) flow/corr_top/metal_eco.tcl flow/corr_top/metal_eco_extract.tcl flow/corr_top/unrouted.tcl \
		flow/corr_top/metal_eco_timing.tcl flow/corr_top/route_round.tcl flow/fill.tcl flow/fill.py flow/strap_channels.tcl \
		flow/corr_top/stream.py $(TOP_COMMON) $(TOP_ECO_INPUTS) $(TOP_TILE_VIEWS) $(TILE_GDS) $(SRAM_GDS) $(CELL_GDS))

$(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.def $(TOP_ECO_BUILD)/final.v $(TOP_ECO_BUILD)/final.spef \
		$(TOP_ECO_BUILD)/final_activ.gds $(TOP_ECO_BUILD)/reports/metal_eco.rpt &: $(TOP_ECO_STAMPS)/metal_eco
	@mkdir -p $(TOP_ECO_BUILD)/logs
	$(call openroad,flow/corr_top/metal_eco.tcl,$(TOP_ECO_BUILD)/logs/metal_eco.log,$(TOP_ECO_ENV) ECO_START=$(TOP_ECO_START) ECO_ACTIV=$(TOP_ECO_ACTIV) ECO_EDITS=$(TOP_ECO_EDITS))

# the stream takes the start's front-end fill as it is
$(TOP_ECO_STAMPS)/gds: $(TOP_ECO_STAMPS)/metal_eco FORCE
	$(call stamp,$@,$< flow/corr_top/stream.py $(TILE_GDS) $(SRAM_GDS) $(CELL_GDS))

$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_STAMPS)/gds | $(TOP_ECO_BUILD)/final.def
	@echo "flow/corr_top/stream.py -> $(TOP_ECO_BUILD)/logs/final_gds.log"
	@$(KLAYOUT_PYTHON) flow/corr_top/stream.py --def $(TOP_ECO_BUILD)/final.def --out $@ \
		--gds $(TILE_GDS) $(SRAM_GDS) $(CELL_GDS) $(TOP_ECO_BUILD)/final_activ.gds >$(TOP_ECO_BUILD)/logs/final_gds.log 2>&1 \
		|| { tail -n 30 $(TOP_ECO_BUILD)/logs/final_gds.log; echo "failed, see $(TOP_ECO_BUILD)/logs/final_gds.log"; exit 1; }

# hand-off views of the eco build, each liberty in a session with its corner alone
$(TOP_ECO_STAMPS)/handoff_gds: $(TOP_ECO_STAMPS)/gds FORCE
	$(call stamp,$@,$<)

$(TOP_ECO_HANDOFF)/corr_top.gds: $(TOP_ECO_STAMPS)/handoff_gds | $(TOP_ECO_BUILD)/final.gds
	@mkdir -p $(TOP_ECO_HANDOFF)
	cp $(TOP_ECO_BUILD)/final.gds $@

$(TOP_ECO_STAMPS)/handoff: $(TOP_ECO_STAMPS)/metal_eco FORCE
	$(call stamp,$@,$< flow/corr_top/handoff.tcl flow/corr_top/metal_eco_handoff.tcl flow/lef_antenna.py $(TOP_COMMON) $(TOP_ECO_INPUTS))

$(TOP_ECO_HANDOFF)/corr_top.lef $(TOP_ECO_HANDOFF)/corr_top.v $(TOP_ECO_HANDOFF)/corr_top.sdc &: $(TOP_ECO_STAMPS)/handoff | $(TOP_ECO_BUILD)/final.odb
	@mkdir -p $(TOP_ECO_HANDOFF)
	$(call openroad,flow/corr_top/metal_eco_handoff.tcl,$(TOP_ECO_BUILD)/logs/handoff.log,$(TOP_ECO_ENV) HANDOFF=$(TOP_ECO_HANDOFF))

$(TOP_ECO_HANDOFF)/corr_top_shift.sdc: $(TOP_ECO_STAMPS)/handoff | $(TOP_ECO_BUILD)/final.odb
	@mkdir -p $(TOP_ECO_HANDOFF)
	$(call openroad,flow/corr_top/metal_eco_handoff.tcl,$(TOP_ECO_BUILD)/logs/handoff_shift.log,$(TOP_ECO_ENV) HANDOFF=$(TOP_ECO_HANDOFF) MODE=shift)

# the spares after the change, each joined one listed with its nets
$(TOP_ECO_STAMPS)/spares: $(TOP_ECO_STAMPS)/metal_eco FORCE
	$(call stamp,$@,$< flow/spares_list.py)

$(TOP_ECO_HANDOFF)/corr_top_spares.csv: $(TOP_ECO_STAMPS)/spares | $(TOP_ECO_BUILD)/final.def
	@mkdir -p $(TOP_ECO_HANDOFF)
	$(PYTHON) flow/spares_list.py --used --def $(TOP_ECO_BUILD)/final.def --lef $(CELL_LEF) --metal-bits 'u_ahb.u_revision.g_bit*' \
		--out $@ --summary $(TOP_ECO_BUILD)/reports/spares.txt

# $(call top_eco_view,CORNER)
define top_eco_view
$(TOP_ECO_STAMPS)/handoff_$(1): $(TOP_ECO_STAMPS)/metal_eco FORCE
	$$(call stamp,$$@,$$< flow/corr_top/handoff.tcl flow/corr_top/metal_eco_handoff.tcl $(TOP_COMMON) $(TOP_ECO_INPUTS))

$(TOP_ECO_HANDOFF)/corr_top_$(1).lib $(TOP_ECO_HANDOFF)/corr_top_$(1)_early.lib $(TOP_ECO_HANDOFF)/corr_top_$(1).spef &: $(TOP_ECO_STAMPS)/handoff_$(1) | $(TOP_ECO_BUILD)/final.odb
	@mkdir -p $(TOP_ECO_HANDOFF)
	$$(call openroad,flow/corr_top/metal_eco_handoff.tcl,$(TOP_ECO_BUILD)/logs/handoff_$(1).log,$(TOP_ECO_ENV) HANDOFF=$(TOP_ECO_HANDOFF) CORNER=$(1))
endef
$(foreach corner,$(TOP_CORNERS),$(eval $(call top_eco_view,$(corner))))

$(eval $(call routed_picture,$(TOP_ECO_BUILD),$(TOP_ECO_STAMPS)))

# the wiring that the change moved, against the start's stream
TOP_ECO_START_GDS := $(dir $(TOP_ECO_START))final.gds
$(TOP_ECO_STAMPS)/eco_picture: $(TOP_ECO_STAMPS)/gds FORCE
	$(call stamp,$@,$< flow/corr_top/eco_picture.py flow/corr_top/picture_view.py $(TOP_ECO_START_GDS))

$(TOP_ECO_BUILD)/reports/eco_change.png: $(TOP_ECO_STAMPS)/eco_picture | $(TOP_ECO_BUILD)/final.gds
	@echo "flow/corr_top/eco_picture.py -> $(TOP_ECO_BUILD)/logs/eco_picture.log"
	@$(KLAYOUT) -zz -r flow/corr_top/eco_picture.py -rd gds=$(TOP_ECO_BUILD)/final.gds -rd before=$(TOP_ECO_START_GDS) \
		-rd image=$@ >$(TOP_ECO_BUILD)/logs/eco_picture.log 2>&1 \
		|| { tail -n 30 $(TOP_ECO_BUILD)/logs/eco_picture.log; echo "failed, see $(TOP_ECO_BUILD)/logs/eco_picture.log"; exit 1; }

# the spare cells of each level, listed from its final def, with the check that the flow kept them as placed
CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
$(TOP_STAMPS)/spares: $(TOP_STAMPS)/final FORCE
	$(call stamp,$@,$< flow/spares_list.py)

$(TOP_HANDOFF)/corr_top_spares.csv: $(TOP_STAMPS)/spares | $(TOP)/final.def
	@mkdir -p $(TOP_HANDOFF)
	$(PYTHON) flow/spares_list.py --def $(TOP)/final.def --lef $(CELL_LEF) --metal-bits 'u_ahb.u_revision.g_bit*' \
		--out $@ --summary $(TOP)/reports/spares.txt

$(TILE_STAMPS)/spares: $(TILE_STAMPS)/final FORCE
	$(call stamp,$@,$< flow/spares_list.py)

$(HANDOFF)/corr_tile_spares.csv: $(TILE_STAMPS)/spares | $(TILE)/final.def
	@mkdir -p $(HANDOFF)
	$(PYTHON) flow/spares_list.py --def $(TILE)/final.def --lef $(CELL_LEF) --out $@ --summary $(TILE)/reports/spares.txt
