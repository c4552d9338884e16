THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

# icarus keeps unknowns, so a flop that never loads shows as X; verilator is quicker at the top but two-state
SCAN_SIM ?= icarus

SCAN := build/scan
SCAN_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MODELS := tests/scan/sg13g2_slgcp_1.v tests/scan/sram_stub.v
SCAN_TRACE = $(PYTHON) tests/scan/chains.py trace --liberty $(SCAN_LIBERTY) --models $(SCAN_MODELS)

.PHONY: scan-tile scan-top scan-selftest

# the final netlist once the layout is done, else the placed database
scan_build = $(if $(filter corr_top,$(1)),$(RELEASE_TOP),build/$(1))
scan_source = $(firstword $(wildcard $(call scan_build,$(1))/final.v) build/$(1)/4_place.odb)

scan_from_odb = DB=$(2) NETLIST=$(SCAN)/$(1).v $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	tests/scan/write_netlist.tcl > $(SCAN)/$(1)_netlist.log 2>&1 || { tail -n 20 $(SCAN)/$(1)_netlist.log; exit 1; }
scan_from_final = $(PYTHON) tests/scan/chains.py copy --netlist $(2) --out $(SCAN)/$(1).v

# $(call scan_netlist,DESIGN)
define scan_netlist
	@mkdir -p $(SCAN)
	@echo "$(1): netlist from $(call scan_source,$(1))"
	$(if $(filter %.odb,$(call scan_source,$(1))),$(call scan_from_odb,$(1),$(call scan_source,$(1))),$(call scan_from_final,$(1),$(call scan_source,$(1))))
endef

# $(call scan_sim,LEVEL,NETLISTS,LENGTHS,LOG)
ifeq ($(SCAN_SIM),verilator)
define scan_sim
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb -GLEVEL='"$(1)"' \
		--x-assign unique --x-initial unique -j $(THREADS) --build-jobs $(THREADS) -Mdir $(SCAN)/obj_$(1) -o sim \
		tests/scan/scan_tb.sv $(2) $(SCAN)/cells.v $(SCAN_MODELS) > $(SCAN)/obj_$(1).log 2>&1
	$(SCAN)/obj_$(1)/sim +verilator+rand+reset+2 +verilator+seed+7 $$(cat $(3)) > $(4)
	@grep -E "^(chain|SCAN)" $(4)
endef
else
define scan_sim
	$(IVERILOG) -g2012 -Pscan_tb.LEVEL=\"$(1)\" -s scan_tb -o $(SCAN)/$(1).vvp \
		tests/scan/scan_tb.sv $(2) $(SCAN)/cells.v $(SCAN_MODELS)
	$(VVP) -n $(SCAN)/$(1).vvp $$(cat $(3)) > $(4)
	@grep -E "^(chain|SCAN)" $(4)
endef
endif

# functional models of the kit's cells, all but the clock gate, which has its own
$(SCAN)/cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(SCAN)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $@"

# a chain problem is printed and the shift still runs, so that both are seen before the target fails
scan-tile: $(SCAN)/cells.v
	$(call scan_netlist,corr_tile)
	@rm -f $(SCAN)/corr_tile_chains.txt $(SCAN)/corr_tile.lengths
	-$(SCAN_TRACE) --netlist $(SCAN)/corr_tile.v --design corr_tile --chains 4 \
		--report $(SCAN)/corr_tile_chains.txt --lengths $(SCAN)/corr_tile.lengths
	$(call scan_sim,tile,$(SCAN)/corr_tile.v,$(SCAN)/corr_tile.lengths,$(SCAN)/corr_tile_shift.log)
	@test -s $(SCAN)/corr_tile_chains.txt && ! grep "^problem" $(SCAN)/corr_tile_chains.txt
	@grep -q "^SCAN PASS" $(SCAN)/corr_tile_shift.log

scan-top: $(SCAN)/cells.v
	$(call scan_netlist,corr_tile)
	$(call scan_netlist,corr_top)
	@rm -f $(SCAN)/corr_top_chains.txt $(SCAN)/corr_top.lengths
	-$(SCAN_TRACE) --netlist $(SCAN)/corr_top.v --design corr_top --chains 10 --tile-netlist $(SCAN)/corr_tile.v \
		--report $(SCAN)/corr_top_chains.txt --lengths $(SCAN)/corr_top.lengths
	$(call scan_sim,top,$(SCAN)/corr_top.v $(SCAN)/corr_tile.v,$(SCAN)/corr_top.lengths,$(SCAN)/corr_top_shift.log)
	@test -s $(SCAN)/corr_top_chains.txt && ! grep "^problem" $(SCAN)/corr_top_chains.txt
	@grep -q "^SCAN PASS" $(SCAN)/corr_top_shift.log

# $(call scan_bad_copy,HOW,CHAIN)
define scan_bad_copy
	$(PYTHON) tests/scan/chains.py break --liberty $(SCAN_LIBERTY) --models $(SCAN_MODELS) \
		--netlist $(SCAN)/corr_tile.v --design corr_tile --chain $(2) --how $(1) --out $(SCAN)/bad_$(1).v
	@rm -f $(SCAN)/bad_$(1)_chains.txt
	! $(SCAN_TRACE) --netlist $(SCAN)/bad_$(1).v --design corr_tile --chains 4 \
		--report $(SCAN)/bad_$(1)_chains.txt --lengths $(SCAN)/bad_$(1).lengths > /dev/null
	@grep "^problem" $(SCAN)/bad_$(1)_chains.txt
	$(call scan_sim,tile,$(SCAN)/bad_$(1).v,$(SCAN)/corr_tile.lengths,$(SCAN)/bad_$(1)_shift.log)
	@grep -q "^chain $(2): .*FAIL$$" $(SCAN)/bad_$(1)_shift.log
	@grep -q "^SCAN FAIL 1 of 4" $(SCAN)/bad_$(1)_shift.log
	@echo "bad copy ($(1) on chain $(2)) failed as it must"
endef

# tile copies with one chain link moved, shifted with the good netlist's lengths
scan-selftest: $(SCAN)/cells.v
	$(call scan_netlist,corr_tile)
	$(SCAN_TRACE) --netlist $(SCAN)/corr_tile.v --design corr_tile --chains 4 \
		--report $(SCAN)/corr_tile_chains.txt --lengths $(SCAN)/corr_tile.lengths > /dev/null
	$(call scan_bad_copy,skip,2)
	$(call scan_bad_copy,tie,1)
