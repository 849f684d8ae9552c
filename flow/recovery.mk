# Leakage recovery make rules: threshold-voltage swaps on each level's
# closed database, the tile first

RECOVERY_CORNERS := SS TT FF
RECOVERY_INPUTS := flow/scripts/vt_recovery.tcl

TILE_RECOVERY_VIEWS := $(TILE_DIR)/views_recovery
TILE_RECOVERY_VIEW_FILES := $(TILE_RECOVERY_VIEWS)/$(TILE).lef $(TILE_RECOVERY_VIEWS)/$(TILE)_ss.lib \
                            $(TILE_RECOVERY_VIEWS)/$(TILE)_tt.lib $(TILE_RECOVERY_VIEWS)/$(TILE)_ff.lib \
                            $(TILE_RECOVERY_VIEWS)/$(TILE).v $(TILE_RECOVERY_VIEWS)/$(TILE).spef

.PHONY: recovery tile-recovery top-recovery

recovery: tile-recovery top-recovery

tile-recovery: $(TILE_DIR)/7_recovery.def $(TILE_DIR)/7_recovery.gds $(TILE_RECOVERY_VIEW_FILES) \
               $(TILE_DIR)/reports/7_recovery.vt.rpt

top-recovery: $(TOP_DIR)/7_recovery.def $(TOP_DIR)/7_recovery.gds $(TOP_DIR)/reports/7_recovery.vt.rpt

# One recovery step in a session of its own
# Arguments: environment, level script, log
define recovery_step
$(1) $(LAYOUT) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
$(CHECK_LAYOUT_LOG) $(3)
endef

# Timing of a database at every corner
# Arguments: environment, level script, logs folder, stage, label
define recovery_checks
for corner in $(RECOVERY_CORNERS); do \
  log=$(3)/7_check_$(5)_$$corner.log; \
  $(1) STEP=check STAGE=$(4) LABEL=$(5) CORNER=$$corner $(LAYOUT) $(2) > $$log 2>&1 \
    || { tail -20 $$log; exit 1; }; \
  $(CHECK_LAYOUT_LOG) $$log; \
done
endef

# Tile
#
# The closed database is timed first, since its figures give the floors
# of the swaps and of the checks that follow them.
TILE_RECOVERY_GRADE_SETTINGS := $(wildcard flow/tile/recovery_settings_$(GRADE).tcl)
TILE_RECOVERY_ENV = $(TILE_ENV) SDC_FUNC=$(TILE_SDC_FUNC) SDC_SHIFT=$(TILE_SDC_SHIFT) \
                    RECOVERY_GRADE_SETTINGS=$(TILE_RECOVERY_GRADE_SETTINGS)
TILE_RECOVERY_LOGS := $(TILE_DIR)/logs

$(TILE_STAMPS)/recovery: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.rcx.spef $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT) \
                         $(TILE_LAYOUT_INPUTS) $(RECOVERY_INPUTS) $(EXTRACT_INPUTS) flow/tile/recovery.tcl \
                         flow/tile/recovery_settings.tcl $(TILE_RECOVERY_GRADE_SETTINGS) FORCE
	$(call write_stamp,$(RECOVERY_CORNERS))

$(TILE_DIR)/7_recovery.def: $(TILE_STAMPS)/recovery
	$(call recovery_checks,$(TILE_RECOVERY_ENV),flow/tile/recovery.tcl,$(TILE_RECOVERY_LOGS),6_final,6_final)
	$(call recovery_step,$(TILE_RECOVERY_ENV) STEP=swap CORNER=SS BASE=6_final,flow/tile/recovery.tcl,$(TILE_RECOVERY_LOGS)/7_1_swap.log)
	$(call recovery_step,$(TILE_RECOVERY_ENV) STEP=hold CORNER=FF BASE=6_final,flow/tile/recovery.tcl,$(TILE_RECOVERY_LOGS)/7_2_hold.log)
	$(call recovery_step,$(TILE_RECOVERY_ENV) STEP=finish BASE=6_final,flow/tile/recovery.tcl,$(TILE_RECOVERY_LOGS)/7_recovery.log)
	$(call extract_stage,$(TILE_RECOVERY_ENV),7_recovery,$(TILE_RECOVERY_LOGS)/7_extract_7_recovery.log)
	$(call recovery_checks,$(TILE_RECOVERY_ENV) BASE=6_final,flow/tile/recovery.tcl,$(TILE_RECOVERY_LOGS),7_recovery,7_recovery)

$(TILE_STAMPS)/recovery_gds: $(TILE_DIR)/7_recovery.def $(GDS_INPUTS) FORCE
	$(call write_stamp)

$(TILE_DIR)/7_recovery.gds: $(TILE_STAMPS)/recovery_gds
	$(call stream_gds,$(TILE),$(TILE_DIR)/7_recovery.def,$@)

# The recovered tile's timing views, each corner in a session of its own,
# beside the closed abstract
$(TILE_STAMPS)/recovery_views: $(TILE_DIR)/7_recovery.def $(TILE_VIEWS)/view.sdc $(TILE_VIEWS)/$(TILE).lef \
                               $(TILE_LAYOUT_INPUTS) $(RECOVERY_INPUTS) flow/tile/recovery.tcl FORCE
	$(call write_stamp,$(TILE_CORNERS))

$(TILE_RECOVERY_VIEW_FILES) &: $(TILE_STAMPS)/recovery_views
	mkdir -p $(TILE_RECOVERY_VIEWS)
	for corner in $(TILE_CORNERS); do \
	  log=$(TILE_RECOVERY_LOGS)/views_recovery_$$corner.log; \
	  $(TILE_ENV) SDC_FUNC=$(TILE_VIEWS)/view.sdc STEP=views CORNER=$$corner VIEWS_OUT=$(TILE_RECOVERY_VIEWS) \
	    $(LAYOUT) flow/tile/recovery.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	cp $(TILE_VIEWS)/$(TILE).lef $(TILE_RECOVERY_VIEWS)/$(TILE).lef
	cp $(TILE_DIR)/7_recovery.v $(TILE_RECOVERY_VIEWS)/$(TILE).v
	cp $(TILE_DIR)/7_recovery.rcx.spef $(TILE_RECOVERY_VIEWS)/$(TILE).spef

# Top level, timed with the recovered tile's views. Its closed database is
# timed with both the closed views and the recovered ones: the first gives
# the report's starting row, the second the floors.
TOP_RECOVERY_GRADE_SETTINGS := $(wildcard flow/top/recovery_settings_$(GRADE).tcl)
TOP_RECOVERY_ENV = $(TOP_ENV) TILE_VIEWS=$(TILE_RECOVERY_VIEWS) TILE_TIMING_VIEWS=$(TILE_RECOVERY_VIEWS) SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) \
                   RECOVERY_GRADE_SETTINGS=$(TOP_RECOVERY_GRADE_SETTINGS)
TOP_RECOVERY_LOGS := $(TOP_DIR)/logs

$(TOP_STAMPS)/recovery: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.rcx.spef $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
                        $(TOP_LAYOUT_INPUTS) $(TILE_RECOVERY_VIEW_FILES) $(RECOVERY_INPUTS) $(EXTRACT_INPUTS) \
                        flow/top/recovery.tcl flow/top/recovery_settings.tcl $(TOP_RECOVERY_GRADE_SETTINGS) FORCE
	$(call write_stamp,$(RECOVERY_CORNERS))

$(TOP_DIR)/7_recovery.def: $(TOP_STAMPS)/recovery
	$(call recovery_checks,$(TOP_ENV) SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT),flow/top/recovery.tcl,$(TOP_RECOVERY_LOGS),6_final,6_final)
	$(call recovery_checks,$(TOP_RECOVERY_ENV),flow/top/recovery.tcl,$(TOP_RECOVERY_LOGS),6_final,6_final_tile)
	$(call recovery_step,$(TOP_RECOVERY_ENV) STEP=swap CORNER=SS BASE=6_final_tile,flow/top/recovery.tcl,$(TOP_RECOVERY_LOGS)/7_1_swap.log)
	$(call recovery_step,$(TOP_RECOVERY_ENV) STEP=hold CORNER=FF BASE=6_final_tile,flow/top/recovery.tcl,$(TOP_RECOVERY_LOGS)/7_2_hold.log)
	$(call recovery_step,$(TOP_RECOVERY_ENV) STEP=finish BASE=6_final_tile,flow/top/recovery.tcl,$(TOP_RECOVERY_LOGS)/7_recovery.log)
	$(call extract_stage,$(TOP_RECOVERY_ENV),7_recovery,$(TOP_RECOVERY_LOGS)/7_extract_7_recovery.log)
	$(call recovery_checks,$(TOP_RECOVERY_ENV) BASE=6_final_tile,flow/top/recovery.tcl,$(TOP_RECOVERY_LOGS),7_recovery,7_recovery)

$(TOP_DIR)/7_recovery.gds: export GDS_ALLOW_EMPTY := fakeregfile_.*
$(TOP_STAMPS)/recovery_gds: $(TOP_DIR)/7_recovery.def $(TILE_DIR)/7_recovery.gds \
                               $(TILE_RECOVERY_VIEWS)/$(TILE).lef $(GDS_INPUTS) FORCE
	$(call write_stamp)

$(TOP_DIR)/7_recovery.gds: $(TOP_STAMPS)/recovery_gds
	$(call stream_gds,$(TOP),$(TOP_DIR)/7_recovery.def,$@,$(TILE_RECOVERY_VIEWS)/$(TILE).lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,$(TILE_DIR)/7_recovery.gds)

# Vt reports: cells by flavour with the figures of each timing
RECOVERY_VT_LIMITS := -limit 0.32

$(TILE_STAMPS)/recovery_vt: $(TILE_DIR)/7_recovery.def $(TILE_DIR)/6_final.def $(TILE_STAMPS)/recovery flow/scripts/vt_report.tcl FORCE
	$(call write_stamp)

$(TILE_DIR)/reports/7_recovery.vt.rpt: $(TILE_STAMPS)/recovery_vt
	tclsh flow/scripts/vt_report.tcl $(RECOVERY_VT_LIMITS) \
	  -figures $(TILE_DIR)/reports/6_final $(TILE_DIR)/6_final.def \
	  -rvt_floor 0.33 -figures $(TILE_DIR)/reports/7_recovery $(TILE_DIR)/7_recovery.def > $@ \
	  || { cat $@; exit 1; }
	cat $@

$(TOP_STAMPS)/recovery_vt: $(TOP_DIR)/7_recovery.def $(TOP_DIR)/6_final.def $(TOP_STAMPS)/recovery flow/scripts/vt_report.tcl FORCE
	$(call write_stamp)

$(TOP_DIR)/reports/7_recovery.vt.rpt: $(TOP_STAMPS)/recovery_vt
	tclsh flow/scripts/vt_report.tcl $(RECOVERY_VT_LIMITS) -macros "$(TILE) fakeregfile_128x64" \
	  -figures $(TOP_DIR)/reports/6_final $(TOP_DIR)/6_final.def \
	  -figures $(TOP_DIR)/reports/6_final_tile $(TOP_DIR)/6_final.def \
	  -rvt_floor 0.33 -figures $(TOP_DIR)/reports/7_recovery $(TOP_DIR)/7_recovery.def > $@ \
	  || { cat $@; exit 1; }
	cat $@
