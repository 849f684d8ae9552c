# Tile make rules

TILE := tfu_tile
TILE_DIR := $(BUILD)/$(TILE)
TILE_STAMPS := $(TILE_DIR)/stamps

# Abstract and one timing view per corner, for the top level
TILE_VIEWS := $(TILE_DIR)/views
TILE_CORNERS := SS TT FF
TILE_VIEW_FILES := $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_tt.lib \
                   $(TILE_VIEWS)/$(TILE)_ff.lib $(TILE_VIEWS)/$(TILE).v $(TILE_VIEWS)/$(TILE).spef

# Budget views: the timing views with every port held to its budget, for
# the top's layout alone (flow/budgets.mk)
TILE_BUDGET_VIEWS := $(TILE_DIR)/budget_views
TILE_BUDGET_VIEW_FILES := $(TILE_BUDGET_VIEWS)/$(TILE)_ss.lib $(TILE_BUDGET_VIEWS)/$(TILE)_tt.lib \
                          $(TILE_BUDGET_VIEWS)/$(TILE)_ff.lib

# Sources in design order: package, the tile's own units, the tile. Only
# committed files count, so that work in progress in the tree stays out.
TILE_TOP_ONLY := tfu tfu_request tfu_desc_table tfu_pass_sched tfu_fill \
                 tfu_stage_ram tfu_xbar_slice tfu_hold
TILE_UNITS = $(filter-out rtl/tfu_pkg.sv rtl/tfu_tile.sv $(TILE_TOP_ONLY:%=rtl/%.sv), \
               $(sort $(shell git ls-files 'rtl/*.sv')))
TILE_SOURCES ?= rtl/tfu_pkg.sv $(TILE_UNITS) rtl/tfu_tile.sv
TILE_SDC_FUNC := $(CONSTRAINTS)/tfu_tile_func.sdc
TILE_SDC_SHIFT := $(CONSTRAINTS)/tfu_tile_shift.sdc

# A grade's own settings, read after the level's
TILE_GRADE_SETTINGS := $(wildcard flow/tile/settings_$(GRADE).tcl)
TILE_ENV = DESIGN=$(TILE) RESULTS=$(TILE_DIR) LEVEL_DIR=flow/tile GRADE_SETTINGS=$(TILE_GRADE_SETTINGS)
COMMON_TCL := $(wildcard flow/common/*.tcl)
# Every stage reads the functional constraints, so a change in them redoes
# each stage even where the one before came out the same
TILE_LAYOUT_INPUTS = $(COMMON_TCL) flow/tile/settings.tcl $(TILE_GRADE_SETTINGS) $(LAYOUT_INPUTS) $(TILE_SDC_FUNC)

.PHONY: tile-synth tile-floorplan tile-place tile-repair tile-cts tile-global tile-route tile-final tile-gds tile-views \
        tile-equiv tile-equiv-place tile-equiv-case tile-early tile-check tile-vt tile-picture tile-route-picture tile-ci

tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_scan.odb
tile-place: $(TILE_DIR)/3_place.def
tile-repair: $(TILE_DIR)/3_repair.def
tile-cts: $(TILE_DIR)/4_cts.def
tile-global: $(TILE_DIR)/5_1_global.def
tile-route: $(TILE_DIR)/5_2_route.def
tile-final: $(TILE_DIR)/6_final.def
tile-gds: $(TILE_DIR)/6_final.gds
tile-views: $(TILE_VIEW_FILES)

# Synthesis
$(TILE_STAMPS)/synth: $(TILE_SOURCES) $(TILE_SDC_FUNC) $(SYNTH_INPUTS) flow/common/libraries.tcl \
                      flow/tile/settings.tcl $(TILE_GRADE_SETTINGS) FORCE
	$(call write_stamp)

$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/synth
	rm -rf $(TILE_DIR)/synth_stages
	mkdir -p $(TILE_DIR)/reports $(TILE_DIR)/logs
	$(TILE_ENV) SDC_FUNC=$(TILE_SDC_FUNC) SOURCES="$(TILE_SOURCES)" \
	  $(SYNTHESIZE) > $(TILE_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(TILE_DIR)/logs/1_synth.log; exit 1; }
	cp $(TILE_SDC_FUNC) $(TILE_DIR)/1_synth.sdc

# Floorplan, power grid and scan flip-flops
$(TILE_STAMPS)/floorplan: $(TILE_DIR)/1_synth.v $(TILE_SDC_FUNC) $(TILE_LAYOUT_INPUTS) \
                          flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(TILE_ENV) SDC_FUNC=$(TILE_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/tile/floorplan.tcl > $(TILE_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/2_floorplan.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TILE_DIR)/logs/2_floorplan.log

$(TILE_STAMPS)/scan: $(TILE_DIR)/2_floorplan.odb $(TILE_LAYOUT_INPUTS) flow/common/scan_swap.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/2_scan.odb: $(TILE_STAMPS)/scan
	$(TILE_ENV) SDC_FUNC=$(TILE_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/common/scan_swap.tcl > $(TILE_DIR)/logs/2_scan.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/2_scan.log; exit 1; }

# Global placement
$(TILE_STAMPS)/place: $(TILE_DIR)/2_scan.odb $(TILE_LAYOUT_INPUTS) flow/tile/place.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/3_place.def: $(TILE_STAMPS)/place
	$(TILE_ENV) SDC_FUNC=$(TILE_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/tile/place.tcl > $(TILE_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/3_place.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TILE_DIR)/logs/3_place.log

# Repair and detailed placement, for the placed timing estimate
$(TILE_STAMPS)/repair: $(TILE_DIR)/3_place.def $(TILE_LAYOUT_INPUTS) flow/tile/repair.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/3_repair.def: $(TILE_STAMPS)/repair
	$(TILE_ENV) SDC_FUNC=$(TILE_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/tile/repair.tcl > $(TILE_DIR)/logs/3_repair.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/3_repair.log; exit 1; }

# Clock tree and repair at both corners
$(TILE_STAMPS)/cts: $(TILE_DIR)/3_repair.def $(TILE_LAYOUT_INPUTS) flow/tile/cts.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/4_cts.def: $(TILE_STAMPS)/cts
	$(TILE_ENV) SDC_FUNC=$(TILE_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/tile/cts.tcl > $(TILE_DIR)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/4_cts.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TILE_DIR)/logs/4_cts.log

# Global route with repair and fill, then detailed route
$(TILE_STAMPS)/global: $(TILE_DIR)/4_cts.def $(TILE_LAYOUT_INPUTS) flow/tile/global_route.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/5_1_global.def: $(TILE_STAMPS)/global
	$(TILE_ENV) SDC_FUNC=$(TILE_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/tile/global_route.tcl > $(TILE_DIR)/logs/5_1_global.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/5_1_global.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TILE_DIR)/logs/5_1_global.log

$(TILE_STAMPS)/route: $(TILE_DIR)/5_1_global.def $(TILE_LAYOUT_INPUTS) flow/tile/detail_route.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/5_2_route.def: $(TILE_STAMPS)/route
	$(TILE_ENV) SDC_FUNC=$(TILE_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/tile/detail_route.tcl > $(TILE_DIR)/logs/5_2_route.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/5_2_route.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TILE_DIR)/logs/5_2_route.log

# Final database, after an ECO round where one is needed
$(TILE_STAMPS)/final: $(TILE_DIR)/5_2_route.def $(TILE_LAYOUT_INPUTS) flow/tile/final.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/6_final.def: $(TILE_STAMPS)/final
	$(TILE_ENV) SDC_FUNC=$(TILE_DIR)/1_synth.sdc \
	  $(LAYOUT) flow/tile/final.tcl > $(TILE_DIR)/logs/6_final.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/6_final.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(TILE_DIR)/logs/6_final.log

$(TILE_STAMPS)/gds: $(TILE_DIR)/6_final.def $(GDS_INPUTS) FORCE
	$(call write_stamp)

$(TILE_DIR)/6_final.gds: $(TILE_STAMPS)/gds
	$(call stream_gds,$(TILE),$(TILE_DIR)/6_final.def,$@)

# Parasitics of the closed tile as sign-off extracts them, which its views,
# recovery and the flat checks read
$(TILE_STAMPS)/extract: $(TILE_DIR)/6_final.def $(TILE_SDC_FUNC) $(EXTRACT_INPUTS) FORCE
	$(call write_stamp)

$(TILE_DIR)/6_final.rcx.spef: $(TILE_STAMPS)/extract
	$(call extract_stage,$(TILE_ENV) SDC_FUNC=$(TILE_SDC_FUNC),6_final,$(TILE_DIR)/logs/6_final.extract.log)

# Views, each corner in a session of its own, from constraints without the
# port drivers
$(TILE_STAMPS)/view_sdc: $(TILE_SDC_FUNC) FORCE
	$(call write_stamp)

$(TILE_VIEWS)/view.sdc: $(TILE_STAMPS)/view_sdc
	mkdir -p $(@D)
	{ echo "# Generated by flow/tile.mk from $(TILE_SDC_FUNC), without set_driving_cell"; \
	  grep -v '^set_driving_cell' $(TILE_SDC_FUNC); } > $@

$(TILE_STAMPS)/views: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.rcx.spef $(TILE_VIEWS)/view.sdc $(TILE_LAYOUT_INPUTS) \
                      flow/tile/views.tcl flow/tile/abstract.tcl flow/scripts/pin_windows.tcl \
                      flow/scripts/abstract_pins.py FORCE
	$(call write_stamp,$(TILE_CORNERS))

$(TILE_VIEW_FILES) &: $(TILE_STAMPS)/views
	for corner in $(TILE_CORNERS); do \
	  $(TILE_ENV) SDC_FUNC=$(TILE_VIEWS)/view.sdc CORNER=$$corner \
	    $(LAYOUT) flow/tile/views.tcl > $(TILE_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(TILE_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	$(TILE_ENV) SDC_FUNC=$(TILE_VIEWS)/view.sdc \
	  $(LAYOUT) flow/tile/abstract.tcl > $(TILE_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/abstract.log; exit 1; }
	python3 flow/scripts/abstract_pins.py $(TILE_VIEWS)/$(TILE).raw.lef $(TILE_VIEWS)/$(TILE).pins.tsv \
	  $(TILE_VIEWS)/$(TILE).lef
	python3 flow/scripts/abstract_pins.py --check $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE).pins.tsv
	cp $(TILE_DIR)/6_final.v $(TILE_VIEWS)/$(TILE).v
	cp $(TILE_DIR)/6_final.rcx.spef $(TILE_VIEWS)/$(TILE).spef

# Checks
tile-equiv: $(TILE_DIR)/1_synth.v $(EQUIV_INPUTS)
	$(PROVE_EQUAL) $(TILE) $(TILE_DIR)/1_synth.v $(TILE_DIR)/synth_stages \
	  $(TILE_DIR)/equiv $(TILE_SOURCES)

# The placed netlist, which CI proves: scan flip-flops swapped in and
# reconnected, chains stitched, scan_out taken off its tie and the
# placement's buffers. The scan outputs, which the RTL ties, are left out
# of both sides, and scan_en is held at 0.
tile-equiv-place: $(TILE_DIR)/3_place.def $(EQUIV_INPUTS) flow/scripts/drop_ports.py
	EQUIV_DROP=scan_out $(PROVE_EQUAL) $(TILE) $(TILE_DIR)/3_place.v $(TILE_DIR)/synth_stages \
	  $(TILE_DIR)/equiv_place $(TILE_SOURCES)

# The same proof on a copy of the placed netlist with one scan flip-flop's
# D pin moved to its neighbour's data net, which it must find as a difference
tile-equiv-case: $(TILE_DIR)/3_place.def $(EQUIV_INPUTS) flow/scripts/drop_ports.py flow/scripts/move_pin.py
	@mkdir -p $(TILE_DIR)/equiv_case_in
	python3 flow/scripts/move_pin.py $(TILE_DIR)/3_place.v SDFH D $(TILE_DIR)/equiv_case_in/3_place_moved.v
	! EQUIV_DROP=scan_out $(PROVE_EQUAL) $(TILE) $(TILE_DIR)/equiv_case_in/3_place_moved.v $(TILE_DIR)/synth_stages \
	  $(TILE_DIR)/equiv_case $(TILE_SOURCES) > $(TILE_DIR)/equiv_case_in/equiv.log 2>&1
	grep -q 'is not proved equal to its RTL (eqcheck exit 1)' $(TILE_DIR)/equiv_case_in/equiv.log
	@echo "tile-equiv-case: the proof found the moved D pin as a difference"

tile-early: $(TILE_DIR)/3_place.def
	$(SIGNOFF) run signoff/$(TILE)$(CONFIG_SUFFIX).toml -j $(THREADS) --early $(TILE_DIR)/3_place.def \
	  --out $(TILE_DIR)/signoff_early

tile-check: $(TILE_DIR)/3_place.def
	CHECK_DEF=$(TILE_DIR)/3_place.def CHECK_SETTINGS="flow/tile/settings.tcl $(TILE_GRADE_SETTINGS)" \
	  CHECK_LIMITS=signoff/$(TILE).limits.toml CHECK_PENDING=signoff/pending CHECK_NAME=tile-floorplan-$(GRADE) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

tile-vt: $(TILE_DIR)/3_place.def
	tclsh flow/scripts/vt_report.tcl -limit 0.32 $(TILE_DIR)/1_synth.v $(TILE_DIR)/[23]_*.def

tile-picture: $(TILE_DIR)/3_repair.def
	PICTURE_DEF=$(TILE_DIR)/3_repair.def PICTURE_PNG=runs/tile_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/picture.tcl

tile-route-picture: $(TILE_DIR)/6_final.def
	PICTURE_DEF=$(TILE_DIR)/6_final.def PICTURE_PNG=runs/tile_route.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/picture.tcl

tile-ci: tile-place
	$(MAKE) tile-equiv-place
	$(MAKE) tile-equiv-case
	$(MAKE) tile-early
	$(MAKE) tile-check
	$(MAKE) tile-vt
