# Top level make rules

TOP := tfu
TOP_DIR := $(BUILD)/$(TOP)
TOP_STAMPS := $(TOP_DIR)/stamps

# Sources in design order: package, every unit, the top. Only committed
# files count. The tile's RTL gives its ports alone, since the tile enters
# as a hardened block with its own views.
TOP_UNITS = $(filter-out rtl/tfu_pkg.sv rtl/tfu.sv, $(sort $(shell git ls-files 'rtl/*.sv')))
TOP_SOURCES ?= rtl/tfu_pkg.sv $(TOP_UNITS) rtl/tfu.sv
TOP_SDC_FUNC := $(CONSTRAINTS)/tfu_func.sdc
TOP_SDC_SHIFT := $(CONSTRAINTS)/tfu_shift.sdc

TOP_GRADE_SETTINGS := $(wildcard flow/top/settings_$(GRADE).tcl)
# One more settings file over the grade's, empty but in the robustness
# layouts (flow/robustness.mk). It is kept out of the environment, since
# setup.tcl would read it in the tile's sessions too.
VARIANT_SETTINGS ?=
unexport VARIANT_SETTINGS
TOP_ENV = DESIGN=$(TOP) RESULTS=$(TOP_DIR) LEVEL_DIR=flow/top TILE_VIEWS=$(TILE_VIEWS) TILE_TIMING_VIEWS=$(TILE_VIEWS) \
          PNR_HOOKS=$(TOP_PNR_HOOKS) GRADE_SETTINGS=$(TOP_GRADE_SETTINGS) VARIANT_SETTINGS=$(VARIANT_SETTINGS)
# The layout's stages, from the floorplan to the final database, time the
# tiles with their budget views, so that the top keeps every tile port
# inside the tile's budgets with the budget check's margin. Synthesis,
# extraction, recovery, the views and every check read the tile's own views.
TOP_LAYOUT_ENV = $(TOP_ENV) TILE_TIMING_VIEWS=$(TILE_BUDGET_VIEWS)
TOP_LAYOUT_INPUTS = $(COMMON_TCL) flow/top/settings.tcl $(TOP_GRADE_SETTINGS) flow/top/macros.tcl $(LAYOUT_INPUTS) \
                    $(TILE_VIEW_FILES) $(TILE_BUDGET_VIEW_FILES) $(TOP_SDC_FUNC) $(VARIANT_SETTINGS)
TOP_ROUTE_INPUTS = $(TOP_LAYOUT_INPUTS) $(TOP_PNR_HOOKS) flow/top/clock.tcl

.PHONY: top-synth top-floorplan top-place top-repair top-cts top-global top-route top-final top-gds \
        top-equiv-place top-equiv-case top-early top-check top-picture top-route-picture top-small-picture top-sram-read top-ir top-ci

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_scan.odb
top-place: $(TOP_DIR)/3_place.def
top-repair: $(TOP_DIR)/3_repair.def
top-cts: $(TOP_DIR)/4_cts.def
top-global: $(TOP_DIR)/5_1_global.def
top-route: $(TOP_DIR)/5_2_route.def
top-final: $(TOP_DIR)/6_final.def
top-gds: $(TOP_DIR)/6_final.gds

# Synthesis
$(TOP_STAMPS)/synth: $(TOP_SOURCES) $(TOP_SDC_FUNC) $(SYNTH_TOP_INPUTS) flow/common/libraries.tcl \
                     flow/top/settings.tcl $(TOP_GRADE_SETTINGS) $(TILE_VIEW_FILES) FORCE
	$(call write_stamp)

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/synth
	rm -rf $(TOP_DIR)/synth_stages
	mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	$(TOP_ENV) SDC_FUNC=$(TOP_SDC_FUNC) SOURCES="$(TOP_SOURCES)" \
	  $(SYNTHESIZE_TOP) > $(TOP_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	cp $(TOP_SDC_FUNC) $(TOP_DIR)/1_synth.sdc

# Floorplan, pins, regions and power grid
$(TOP_STAMPS)/floorplan: $(TOP_DIR)/1_synth.v $(TOP_SDC_FUNC) $(TOP_LAYOUT_INPUTS) flow/top/floorplan.tcl \
                         flow/top/pins.tcl flow/top/regions.tcl flow/top/pdn.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_LAYOUT_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/2_floorplan.log; exit 1; }

# Scan flip-flops
$(TOP_STAMPS)/scan: $(TOP_DIR)/2_floorplan.odb $(TOP_LAYOUT_INPUTS) flow/common/scan_swap.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/2_scan.odb: $(TOP_STAMPS)/scan
	$(TOP_LAYOUT_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/common/scan_swap.tcl > $(TOP_DIR)/logs/2_scan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/2_scan.log; exit 1; }

# Global placement
$(TOP_STAMPS)/place: $(TOP_DIR)/2_scan.odb $(TOP_LAYOUT_INPUTS) flow/top/place.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/3_place.def: $(TOP_STAMPS)/place
	$(TOP_LAYOUT_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/place.tcl > $(TOP_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/3_place.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TOP_DIR)/logs/3_place.log

# Repair and detailed placement, for the placed timing estimate
$(TOP_STAMPS)/repair: $(TOP_DIR)/3_place.def $(TOP_LAYOUT_INPUTS) flow/top/repair.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/3_repair.def: $(TOP_STAMPS)/repair
	$(TOP_LAYOUT_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/repair.tcl > $(TOP_DIR)/logs/3_repair.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/3_repair.log; exit 1; }

# Clock tree and repair at both corners
$(TOP_STAMPS)/cts: $(TOP_DIR)/3_repair.def $(TOP_ROUTE_INPUTS) flow/top/cts.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/4_cts.def: $(TOP_STAMPS)/cts
	$(TOP_LAYOUT_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/cts.tcl > $(TOP_DIR)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/4_cts.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TOP_DIR)/logs/4_cts.log

# Global route with repair and fill, then detailed route
$(TOP_STAMPS)/global: $(TOP_DIR)/4_cts.def $(TOP_ROUTE_INPUTS) flow/top/global_route.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/5_1_global.def: $(TOP_STAMPS)/global
	$(TOP_LAYOUT_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/global_route.tcl > $(TOP_DIR)/logs/5_1_global.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/5_1_global.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TOP_DIR)/logs/5_1_global.log

$(TOP_STAMPS)/route: $(TOP_DIR)/5_1_global.def $(TOP_ROUTE_INPUTS) flow/top/detail_route.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/5_2_route.def: $(TOP_STAMPS)/route
	$(TOP_LAYOUT_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/detail_route.tcl > $(TOP_DIR)/logs/5_2_route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/5_2_route.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TOP_DIR)/logs/5_2_route.log

# Final database, after the ECO round on the routed wires
$(TOP_STAMPS)/final: $(TOP_DIR)/5_2_route.def $(TOP_ROUTE_INPUTS) flow/top/final.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/6_final.def: $(TOP_STAMPS)/final
	$(TOP_LAYOUT_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/final.tcl > $(TOP_DIR)/logs/6_final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_final.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TOP_DIR)/logs/6_final.log

# GDS with the tiles' own. The SRAM's view has no layout, so its cell stays
# empty in the merge and is named to the merge as such.
$(TOP_DIR)/6_final.gds: export GDS_ALLOW_EMPTY := fakeregfile_.*
$(TOP_STAMPS)/gds: $(TOP_DIR)/6_final.def $(TILE_DIR)/6_final.gds $(TILE_VIEWS)/$(TILE).lef $(GDS_INPUTS) FORCE
	$(call write_stamp)

$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/gds
	$(call stream_gds,$(TOP),$(TOP_DIR)/6_final.def,$@,$(TILE_VIEWS)/$(TILE).lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,$(TILE_DIR)/6_final.gds)

# Parasitics of the closed top as sign-off extracts them
$(TOP_STAMPS)/extract: $(TOP_DIR)/6_final.def $(TILE_VIEWS)/$(TILE).lef $(TOP_SDC_FUNC) $(EXTRACT_INPUTS) FORCE
	$(call write_stamp)

$(TOP_DIR)/6_final.rcx.spef: $(TOP_STAMPS)/extract
	$(call extract_stage,$(TOP_ENV) SDC_FUNC=$(TOP_SDC_FUNC),6_final,$(TOP_DIR)/logs/6_final.extract.log)

# Checks and pictures
#
# The placed netlist proved equal to the RTL, with the tiles and the SRAMs
# compared at their pins, scan_en held at 0 and the scan outputs, which the
# RTL ties, left out of both sides. CI runs it.
top-equiv-place: $(TOP_DIR)/3_place.def $(EQUIV_INPUTS) flow/scripts/drop_ports.py
	EQUIV_DROP=scan_out EQUIV_BOXES=$(TILE) EQUIV_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PROVE_EQUAL) $(TOP) $(TOP_DIR)/3_place.v \
	  $(TOP_DIR)/synth_stages $(TOP_DIR)/equiv_place $(TOP_SOURCES)

# The same proof on a copy of the placed netlist with one scan flip-flop's
# D pin moved to its neighbour's data net, which it must find as a difference
top-equiv-case: $(TOP_DIR)/3_place.def $(EQUIV_INPUTS) flow/scripts/drop_ports.py flow/scripts/move_pin.py
	@mkdir -p $(TOP_DIR)/equiv_case_in
	python3 flow/scripts/move_pin.py $(TOP_DIR)/3_place.v SDFH D $(TOP_DIR)/equiv_case_in/3_place_moved.v
	! EQUIV_DROP=scan_out EQUIV_BOXES=$(TILE) EQUIV_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	  $(PROVE_EQUAL) $(TOP) $(TOP_DIR)/equiv_case_in/3_place_moved.v $(TOP_DIR)/synth_stages $(TOP_DIR)/equiv_case \
	  $(TOP_SOURCES) > $(TOP_DIR)/equiv_case_in/equiv.log 2>&1
	grep -q 'is not proved equal to its RTL (eqcheck exit 1)' $(TOP_DIR)/equiv_case_in/equiv.log
	@echo "top-equiv-case: the proof found the moved D pin as a difference"

top-early: $(TOP_DIR)/3_place.def
	$(SIGNOFF) run signoff/$(TOP)$(CONFIG_SUFFIX).toml -j $(THREADS) --early $(TOP_DIR)/3_place.def \
	  --out $(TOP_DIR)/signoff_early

top-check: $(TOP_DIR)/3_place.def
	CHECK_DEF=$(or $(CHECK_DEF),$(TOP_DIR)/3_place.def) CHECK_SETTINGS=flow/top/settings.tcl \
	  CHECK_LIMITS=signoff/$(TOP).limits.toml TILE_VIEWS=$(TILE_VIEWS) \
	  CHECK_PENDING=signoff/pending CHECK_NAME=top-floorplan-$(GRADE) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

top-picture: $(TOP_DIR)/3_repair.def flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/3_repair.def PICTURE_PNG=runs/top_place$(CONFIG_SUFFIX).png TILE_VIEWS=$(TILE_VIEWS) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl

top-route-picture: $(TOP_DIR)/6_final.def flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/6_final.def PICTURE_PNG=runs/top_route$(CONFIG_SUFFIX).png TILE_VIEWS=$(TILE_VIEWS) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl

# The README's small picture of the recovered top, as the macro is delivered
top-small-picture: $(TOP_DIR)/7_recovery.def flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/7_recovery.def PICTURE_PNG=runs/top_small$(CONFIG_SUFFIX).png PICTURE_WIDTH=800 TILE_VIEWS=$(TILE_VIEWS) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl

# Longest SRAM reads on the routed wires
top-sram-read: $(TOP_DIR)/6_final.def flow/top/sram_read.tcl
	$(TOP_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/sram_read.tcl > $(TOP_DIR)/logs/sram_read.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/sram_read.log; exit 1; }
	grep -E 'pin face|slack' $(TOP_DIR)/reports/6_final.sram_read.rpt

top-ir: $(TOP_DIR)/3_repair.def flow/top/ir_estimate.tcl
	$(TOP_ENV) SDC_FUNC=$(TOP_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/top/ir_estimate.tcl > $(TOP_DIR)/logs/ir_estimate.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/ir_estimate.log; exit 1; }
	grep 'worst drop' $(TOP_DIR)/logs/ir_estimate.log

# The top's share of CI: placement with its constraint and supply checks,
# the placed netlist's proof and its failing case, then the floorplan check
# and early sign-off of the placed layout
top-ci: top-place
	$(MAKE) top-equiv-place
	$(MAKE) top-equiv-case
	$(MAKE) top-check
	$(MAKE) top-early
