# Hand-off views of the macro and its tile

# The views read each level's recovered database. VIEW_STAGE=6_final takes
# the routed one instead, for as long as recovery has not run.
VIEW_STAGE ?= 7_recovery
VIEWS_DIR := $(BUILD_ROOT)/views/$(GRADE)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# Files of one level's views: the level's name
level_view_files = $(foreach suffix,.gds .lef .v _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef \
                     _func.sdc _shift.sdc,$(VIEWS_DIR)/$(1)/$(1)$(suffix))

TILE_HANDOFF := $(VIEWS_DIR)/$(TILE)
TILE_HANDOFF_FILES := $(call level_view_files,$(TILE))
TOP_HANDOFF := $(VIEWS_DIR)/$(TOP)
TOP_HANDOFF_FILES := $(call level_view_files,$(TOP))
TILE_VT_REPORT := $(TILE_HANDOFF)/$(TILE)_vt.rpt
TOP_VT_REPORT := $(TOP_HANDOFF)/$(TOP)_vt.rpt

# Sessions read the level's database through the flow's own set-up. The top
# loads the tile's hand-off views, so that its model rests on the tile as
# delivered.
TILE_VIEW_ENV = DESIGN=$(TILE) RESULTS=$(TILE_DIR) LEVEL_DIR=flow/tile VIEW_STAGE=$(VIEW_STAGE) \
                GRADE_SETTINGS=$(TILE_GRADE_SETTINGS)
TOP_VIEW_ENV = DESIGN=$(TOP) RESULTS=$(TOP_DIR) LEVEL_DIR=flow/top TILE_VIEWS=$(TILE_HANDOFF) TILE_TIMING_VIEWS=$(TILE_HANDOFF) \
               VIEW_STAGE=$(VIEW_STAGE) GRADE_SETTINGS=$(TOP_GRADE_SETTINGS)

.PHONY: views views-cases

views: $(VIEWS_DIR)/README.txt
	@$(MAKE) --no-print-directory model-check

# level_views: environment, level, level folder and functional SDC. Each
# corner's model comes from a session of its own, on constraints without
# the port drivers, and each mode's SDC from a session at SS on the mode's
# own constraints. The kit has one set of extraction rules, so every
# corner's SPEF is the level's one extraction.
define level_views
rm -rf $(VIEWS_DIR)/$(2)
mkdir -p $(VIEWS_DIR)/$(2) $(VIEWS_WORK)/logs
cp $(3)/$(VIEW_STAGE).gds $(VIEWS_DIR)/$(2)/$(2).gds
cp $(3)/$(VIEW_STAGE).v $(VIEWS_DIR)/$(2)/$(2).v
for corner in $(VIEW_CORNERS); do cp $(3)/$(VIEW_STAGE).rcx.spef $(VIEWS_DIR)/$(2)/$(2)_$${corner,,}.spef; done
grep -v '^set_driving_cell' $(4) > $(VIEWS_WORK)/$(2)_view.sdc
for corner in $(VIEW_CORNERS); do \
  log=$(VIEWS_WORK)/logs/$(2)_$$corner.log; \
  $(1) SDC_FUNC=$(VIEWS_WORK)/$(2)_view.sdc CORNER=$$corner VIEW_OUT=$(VIEWS_DIR)/$(2) \
    $(LAYOUT) flow/scripts/level_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
done
for mode in $(VIEW_MODES); do \
  log=$(VIEWS_WORK)/logs/$(2)_$$mode.log; \
  $(1) SDC_FUNC=$(CONSTRAINTS)/$(2)_$$mode.sdc CORNER=SS VIEW_OUT=$(VIEWS_DIR)/$(2) VIEW_MODE=$$mode \
    $(LAYOUT) flow/scripts/level_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
done
endef

# Tile, with the abstract that the tile's own views rule writes
$(VIEWS_WORK)/stamps/$(TILE): $(TILE_DIR)/$(VIEW_STAGE).def $(TILE_DIR)/$(VIEW_STAGE).gds \
                              $(TILE_VIEWS)/$(TILE).lef $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT) \
                              $(TILE_LAYOUT_INPUTS) flow/scripts/level_views.tcl FORCE
	$(call write_stamp,$(VIEW_STAGE) $(VIEW_CORNERS))

$(TILE_HANDOFF_FILES) &: $(VIEWS_WORK)/stamps/$(TILE)
	$(call level_views,$(TILE_VIEW_ENV),$(TILE),$(TILE_DIR),$(TILE_SDC_FUNC))
	cp $(TILE_VIEWS)/$(TILE).lef $(TILE_HANDOFF)/$(TILE).lef

# Top, whose SS session also writes the abstract with its pin windows and
# the slack of the paths through the SRAMs. Its pins are the placed shapes
# alone, with the macro's own wires in the windows covered, so that both
# grades deliver the same pins.
$(VIEWS_WORK)/stamps/$(TOP): $(TOP_DIR)/$(VIEW_STAGE).def $(TOP_DIR)/$(VIEW_STAGE).gds $(TILE_HANDOFF_FILES) \
                             $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(COMMON_TCL) flow/top/settings.tcl $(TOP_GRADE_SETTINGS) \
                             $(LAYOUT_INPUTS) flow/scripts/level_views.tcl flow/scripts/pin_windows.tcl \
                             flow/scripts/abstract_pins.py FORCE
	$(call write_stamp,$(VIEW_STAGE) $(VIEW_CORNERS))

$(TOP_HANDOFF_FILES) &: $(VIEWS_WORK)/stamps/$(TOP)
	rm -f $(VIEWS_WORK)/$(TOP)_sram_*.txt $(VIEWS_WORK)/$(TOP).raw.lef $(VIEWS_WORK)/$(TOP).pins.tsv
	$(call level_views,$(TOP_VIEW_ENV) VIEW_ABSTRACT=$(VIEWS_WORK)/$(TOP) VIEW_NOTES=$(VIEWS_WORK)/$(TOP)_sram,$(TOP),$(TOP_DIR),$(TOP_SDC_FUNC))
	python3 flow/scripts/abstract_pins.py --cover-own $(VIEWS_WORK)/$(TOP).raw.lef $(VIEWS_WORK)/$(TOP).pins.tsv \
	  $(TOP_HANDOFF)/$(TOP).lef
	python3 flow/scripts/abstract_pins.py --check $(TOP_HANDOFF)/$(TOP).lef $(VIEWS_WORK)/$(TOP).pins.tsv

# Vt reports
#
# Each level's closed database and, once recovery has run, its recovered
# one, with the leakage at TT that the recovery stage's timing read. The
# limits are the statement's: SLVT at most 32% of the logic cells in every
# database, RVT at least 33% after recovery.
VIEW_VT_STAGES := $(sort 6_final $(VIEW_STAGE))
VIEW_SLVT_MAX := 0.32
VIEW_RVT_MIN := 0.33
VIEW_VT_ENV = VIEW_VT_DATABASES="$(VIEW_VT_STAGES)" VIEW_VT_RECOVERED="$(filter 7_recovery,$(VIEW_VT_STAGES))" \
              VIEW_SLVT_MAX=$(VIEW_SLVT_MAX) VIEW_RVT_MIN=$(VIEW_RVT_MIN)

# vt_view_args: level folder and databases
vt_view_args = -limit $(VIEW_SLVT_MAX) -show leakage_TT_uw \
  $(foreach stage,$(2),$(if $(filter 7_recovery,$(stage)),-rvt_floor $(VIEW_RVT_MIN)) \
    -figures $(1)/reports/$(stage) $(1)/$(stage).def)

# Report headings, which the stamps cover through this file
VT_DATABASES := $(if $(filter 7_recovery,$(VIEW_VT_STAGES)),closed (6_final) and recovered (7_recovery),closed (6_final))
VT_SHARES_NOTE := cells counts the logic cells, and the shares are of these. Physical cells (tap, fill, decap) are counted apart.
TILE_VT_HEADINGS := -heading "$(TILE): standard cells by threshold voltage, $(VT_DATABASES)" \
  -heading "$(VT_SHARES_NOTE)" \
  -heading "leakage_TT_uw is the leakage of the logic cells at TT in functional mode (uW), from the recovery stage's timing."
TOP_VT_HEADINGS := -heading "$(TOP): the top level's own standard cells by threshold voltage, $(VT_DATABASES)" \
  -heading "The tiles and SRAMs count once each under macros, and the cells inside them are not counted." \
  -heading "$(VT_SHARES_NOTE)" \
  -heading "leakage_TT_uw is the leakage of these logic cells at TT in functional mode (uW), without the tiles and" \
  -heading "SRAMs, from the recovery stage's timing."

$(VIEWS_WORK)/stamps/$(TILE)_vt: $(foreach stage,$(VIEW_VT_STAGES),$(TILE_DIR)/$(stage).def \
                                   $(wildcard $(TILE_DIR)/reports/$(stage).*.figures)) \
                                 flow/scripts/vt_report.tcl flow/views.mk FORCE
	$(call write_stamp,$(VIEW_VT_STAGES) $(VIEW_SLVT_MAX) $(VIEW_RVT_MIN))

$(VIEWS_WORK)/stamps/$(TOP)_vt: $(foreach stage,$(VIEW_VT_STAGES),$(TOP_DIR)/$(stage).def \
                                  $(wildcard $(TOP_DIR)/reports/$(stage).*.figures)) \
                                flow/scripts/vt_report.tcl flow/views.mk FORCE
	$(call write_stamp,$(VIEW_VT_STAGES) $(VIEW_SLVT_MAX) $(VIEW_RVT_MIN))

# The views rules empty the level's folder, so each report follows them
$(TILE_VT_REPORT): $(VIEWS_WORK)/stamps/$(TILE)_vt $(TILE_HANDOFF_FILES)
	tclsh flow/scripts/vt_report.tcl $(TILE_VT_HEADINGS) $(call vt_view_args,$(TILE_DIR),$(VIEW_VT_STAGES)) \
	  > $@ || { cat $@; exit 1; }

$(TOP_VT_REPORT): $(VIEWS_WORK)/stamps/$(TOP)_vt $(TOP_HANDOFF_FILES)
	tclsh flow/scripts/vt_report.tcl $(TOP_VT_HEADINGS) -macros "$(TILE) fakeregfile_128x64" \
	  $(call vt_view_args,$(TOP_DIR),$(VIEW_VT_STAGES)) > $@ || { cat $@; exit 1; }

# Every file there and not empty, every Liberty read back, every Vt report
# within its limits, then the notes
VIEW_CHECKED_FILES = $(TILE_HANDOFF_FILES) $(TILE_VT_REPORT) $(TOP_HANDOFF_FILES) $(TOP_VT_REPORT)

$(VIEWS_DIR)/README.txt: $(VIEW_CHECKED_FILES) flow/scripts/check_views.tcl flow/scripts/views_readme.py
	rm -f $@
	VIEW_FILES="$(VIEW_CHECKED_FILES)" $(VIEW_VT_ENV) $(LAYOUT) flow/scripts/check_views.tcl \
	  > $(VIEWS_WORK)/logs/check.log 2>&1 || { grep -E 'FAIL|ERROR' $(VIEWS_WORK)/logs/check.log; exit 1; }
	python3 flow/scripts/views_readme.py --stage $(VIEW_STAGE) --views $(VIEWS_DIR) \
	  --check $(VIEWS_WORK)/logs/check.log --notes $(VIEWS_WORK)/$(TOP)_sram_{ss,tt,ff}.txt > $@.new
	mv $@.new $@
	grep '^PASS' $(VIEWS_WORK)/logs/check.log

# The check on views that it must fail: a cut Liberty, an empty abstract,
# a missing netlist and six Vt reports spoilt from the tile's own, which
# passes, as the tile's Liberty does. The Vt report must itself fail where
# a leakage figure is missing.
VIEWS_CASES := $(VIEWS_WORK)/cases
VT_CASES := recovered_missing slvt_high rvt_low counts_off share_off leakage_missing
VT_CASE_STAGES := 6_final 7_recovery

views-cases: $(TILE_VIEWS)/$(TILE)_ss.lib $(foreach stage,$(VT_CASE_STAGES),$(TILE_DIR)/$(stage).def)
	rm -rf $(VIEWS_CASES)
	mkdir -p $(VIEWS_CASES)/figures
	head -c 200000 $< > $(VIEWS_CASES)/$(TILE)_ss.lib
	: > $(VIEWS_CASES)/$(TILE).lef

	tclsh flow/scripts/vt_report.tcl $(call vt_view_args,$(TILE_DIR),$(VT_CASE_STAGES)) \
	  > $(VIEWS_CASES)/$(TILE)_vt.rpt
	grep -v '^7_recovery ' $(VIEWS_CASES)/$(TILE)_vt.rpt > $(VIEWS_CASES)/recovered_missing_vt.rpt
	awk '$$1 == "6_final" { t = $$4; $$4 = $$5; $$5 = t; t = $$9; $$9 = $$10; $$10 = t } 1' \
	  $(VIEWS_CASES)/$(TILE)_vt.rpt > $(VIEWS_CASES)/slvt_high_vt.rpt
	awk '$$1 == "7_recovery" { t = $$3; $$3 = $$4; $$4 = t; t = $$8; $$8 = $$9; $$9 = t } 1' \
	  $(VIEWS_CASES)/$(TILE)_vt.rpt > $(VIEWS_CASES)/rvt_low_vt.rpt
	awk '$$1 == "6_final" { $$2 += 1000 } 1' $(VIEWS_CASES)/$(TILE)_vt.rpt > $(VIEWS_CASES)/counts_off_vt.rpt
	awk '$$1 == "7_recovery" { $$8 += 5 } 1' $(VIEWS_CASES)/$(TILE)_vt.rpt > $(VIEWS_CASES)/share_off_vt.rpt
	sed '/^leakage_TT_uw/s/[^ ]*$$/-/' $(VIEWS_CASES)/$(TILE)_vt.rpt > $(VIEWS_CASES)/leakage_missing_vt.rpt

	! VIEW_FILES="$< $(VIEWS_CASES)/$(TILE)_ss.lib $(VIEWS_CASES)/$(TILE).lef $(VIEWS_CASES)/$(TILE).v \
	  $(VIEWS_CASES)/$(TILE)_vt.rpt $(VT_CASES:%=$(VIEWS_CASES)/%_vt.rpt)" \
	  VIEW_VT_DATABASES="$(VT_CASE_STAGES)" VIEW_VT_RECOVERED=7_recovery VIEW_SLVT_MAX=$(VIEW_SLVT_MAX) \
	  VIEW_RVT_MIN=$(VIEW_RVT_MIN) $(LAYOUT) flow/scripts/check_views.tcl > $(VIEWS_CASES)/check.log 2>&1
	grep -q 'FAIL .*cases/$(TILE)_ss.lib does not read' $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/$(TILE).lef is empty' $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/$(TILE).v is missing' $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/recovered_missing_vt.rpt has no row for 7_recovery' $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/slvt_high_vt.rpt gives SLVT 39.5% in 6_final, over 32%' $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/rvt_low_vt.rpt gives RVT 19.9% in 7_recovery, under 33%' $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/counts_off_vt.rpt counts 24001 cells in 6_final, but its classes add up to 23001' \
	  $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/share_off_vt.rpt gives RVT 85.1% in 7_recovery, where its counts give 80.1%' \
	  $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/leakage_missing_vt.rpt has no leakage at TT for 7_recovery' $(VIEWS_CASES)/check.log
	! grep -q 'cases/$(TILE)_vt.rpt' $(VIEWS_CASES)/check.log
	grep -q 'FAIL views: 9 of 11 files' $(VIEWS_CASES)/check.log

	cp $(TILE_DIR)/reports/7_recovery.{SS,FF}.figures $(VIEWS_CASES)/figures/
	! tclsh flow/scripts/vt_report.tcl -show leakage_TT_uw -figures $(VIEWS_CASES)/figures/7_recovery \
	  $(TILE_DIR)/7_recovery.def > $(VIEWS_CASES)/vt_report.log 2>&1
	grep -q 'vt_report: no leakage_TT_uw for 7_recovery' $(VIEWS_CASES)/vt_report.log
	@echo "views-cases: the views check and the Vt report failed where they must"
