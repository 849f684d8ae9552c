# Hand-off views of the macro and its tile

# The views read each level's recovered database. VIEW_STAGE=6_final takes
# the routed one instead, for as long as recovery has not run.
VIEW_STAGE ?= 7_recovery
VIEWS_DIR := $(BUILD)/views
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

# Sessions read the level's database through the flow's own set-up. The top
# loads the tile's hand-off views, so that its model rests on the tile as
# delivered.
TILE_VIEW_ENV = DESIGN=$(TILE) RESULTS=$(TILE_DIR) LEVEL_DIR=flow/tile VIEW_STAGE=$(VIEW_STAGE)
TOP_VIEW_ENV = DESIGN=$(TOP) RESULTS=$(TOP_DIR) LEVEL_DIR=flow/top TILE_VIEWS=$(TILE_HANDOFF) \
               VIEW_STAGE=$(VIEW_STAGE)

.PHONY: views views-cases

views: $(VIEWS_DIR)/README.txt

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
  $(1) SDC_FUNC=constraints/$(2)_$$mode.sdc CORNER=SS VIEW_OUT=$(VIEWS_DIR)/$(2) VIEW_MODE=$$mode \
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
# the slack of the paths through the SRAMs
$(VIEWS_WORK)/stamps/$(TOP): $(TOP_DIR)/$(VIEW_STAGE).def $(TOP_DIR)/$(VIEW_STAGE).gds $(TILE_HANDOFF_FILES) \
                             $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(COMMON_TCL) flow/top/settings.tcl \
                             $(LAYOUT_INPUTS) flow/scripts/level_views.tcl flow/scripts/pin_windows.tcl \
                             flow/scripts/abstract_pins.py FORCE
	$(call write_stamp,$(VIEW_STAGE) $(VIEW_CORNERS))

$(TOP_HANDOFF_FILES) &: $(VIEWS_WORK)/stamps/$(TOP)
	rm -f $(VIEWS_WORK)/$(TOP)_sram_*.txt $(VIEWS_WORK)/$(TOP).raw.lef $(VIEWS_WORK)/$(TOP).pins.tsv
	$(call level_views,$(TOP_VIEW_ENV) VIEW_ABSTRACT=$(VIEWS_WORK)/$(TOP) VIEW_NOTES=$(VIEWS_WORK)/$(TOP)_sram,$(TOP),$(TOP_DIR),$(TOP_SDC_FUNC))
	python3 flow/scripts/abstract_pins.py $(VIEWS_WORK)/$(TOP).raw.lef $(VIEWS_WORK)/$(TOP).pins.tsv \
	  $(TOP_HANDOFF)/$(TOP).lef
	python3 flow/scripts/abstract_pins.py --check $(TOP_HANDOFF)/$(TOP).lef $(VIEWS_WORK)/$(TOP).pins.tsv

# Every file there and not empty, every Liberty read back, then the notes
$(VIEWS_DIR)/README.txt: $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) flow/scripts/check_views.tcl \
                         flow/scripts/views_readme.py
	rm -f $@
	VIEW_FILES="$(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)" $(LAYOUT) flow/scripts/check_views.tcl \
	  > $(VIEWS_WORK)/logs/check.log 2>&1 || { grep -E 'FAIL|ERROR' $(VIEWS_WORK)/logs/check.log; exit 1; }
	python3 flow/scripts/views_readme.py --stage $(VIEW_STAGE) --views $(VIEWS_DIR) \
	  --check $(VIEWS_WORK)/logs/check.log --notes $(VIEWS_WORK)/$(TOP)_sram_{ss,tt,ff}.txt > $@.new
	mv $@.new $@
	grep '^PASS' $(VIEWS_WORK)/logs/check.log

# The check on views that it must fail: a cut Liberty, an empty abstract and
# a missing netlist
VIEWS_CASES := $(VIEWS_WORK)/cases

views-cases: $(TILE_VIEWS)/$(TILE)_ss.lib
	rm -rf $(VIEWS_CASES)
	mkdir -p $(VIEWS_CASES)
	head -c 200000 $< > $(VIEWS_CASES)/$(TILE)_ss.lib
	: > $(VIEWS_CASES)/$(TILE).lef
	! VIEW_FILES="$< $(VIEWS_CASES)/$(TILE)_ss.lib $(VIEWS_CASES)/$(TILE).lef $(VIEWS_CASES)/$(TILE).v" \
	  $(LAYOUT) flow/scripts/check_views.tcl > $(VIEWS_CASES)/check.log 2>&1
	grep -q 'FAIL .*cases/$(TILE)_ss.lib does not read' $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/$(TILE).lef is empty' $(VIEWS_CASES)/check.log
	grep -q 'FAIL .*cases/$(TILE).v is missing' $(VIEWS_CASES)/check.log
	grep -q 'FAIL views: 3 of 4 files' $(VIEWS_CASES)/check.log
	@echo "views-cases: the views check failed where it must"
