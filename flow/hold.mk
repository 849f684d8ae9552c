# Hold cells of the top's own logic by endpoint and cause, against release 1.2's

HOLD_CELLS_DIR = $(CHECKS_DIR)/hold_cells
HOLD_CELLS_CASES := tests/cases/hold_cells
HOLD_CELLS_CASES_DIR = $(CHECKS_DIR)/cases/hold_cells
HOLD_STAGE ?= 7_recovery
HOLD_TILE_VIEWS = $(if $(filter 6_final,$(HOLD_STAGE)),$(TILE_VIEWS),$(TILE_RECOVERY_VIEWS))

# Release 1.2's hold cells (hold<N> and every HB* delay cell) in the top's
# own logic: total area in um2, leakage at TT in uW, and the count. They are
# the figures of make hold-cells (and GRADE=1150 hold-cells) on the
# 7_recovery databases rebuilt from 5b365e4, whose layout scripts are
# release 1.2's (e8060f6).
ifeq ($(GRADE),1060)
HOLD_REFERENCE := 611.8468,3.087215,7546
else
HOLD_REFERENCE := 700.3918,0.844591,8313
endif

# The layout's own hold margin, read from its settings when a recipe runs
HOLD_MARGIN = $(shell echo 'source flow/top/settings.tcl; foreach file {$(TOP_GRADE_SETTINGS)} {source $$file}; \
                puts $$hold_margin' | tclsh)

# hold_cells_run: top folder, stage, output folder, and the script's other
# arguments
define hold_cells_run
LAYOUT="$(LAYOUT)" python3 flow/scripts/hold_cells.py --def $(1)/$(2).def --spef $(1)/$(2).rcx.spef \
  --tile-views $(HOLD_TILE_VIEWS) --sdc $(TOP_SDC_FUNC) --margin $(HOLD_MARGIN) --label "grade $(GRADE), $(2)" \
  --out $(3) $(4)
endef

.PHONY: hold-cells hold-cells-cases
hold-cells:
	@mkdir -p $(HOLD_CELLS_DIR)
	$(call hold_cells_run,$(TOP_DIR),$(HOLD_STAGE),$(HOLD_CELLS_DIR),--reference $(HOLD_REFERENCE))

# The check on a missing database and on a few cells' session reports: at
# their own figures, at half of them, with the path lines of one corner left
# out and with a report cut short. Release 1.2's own recovered top fails it
# at 100.0% as well (runs/hold_cells_1_2.rst), which a build of that
# release shows with HOLD_RELEASE_DIR naming its top and make
# hold-cells-release-case.
HOLD_RELEASE_DIR ?=

.PHONY: hold-cells-release-case
hold-cells-release-case:
	@test -n "$(HOLD_RELEASE_DIR)" || { echo "FAIL hold-cells-release-case: HOLD_RELEASE_DIR names no copy of release 1.2's top"; exit 1; }
	@mkdir -p $(HOLD_CELLS_CASES_DIR)
	! $(call hold_cells_run,$(HOLD_RELEASE_DIR),7_recovery,$(HOLD_CELLS_CASES_DIR)/release,--reference $(HOLD_REFERENCE)) \
	  > $(HOLD_CELLS_CASES_DIR)/release.log 2>&1
	grep -q "^FAIL hold cells: area .* 100.0% of release 1.2's .* 100.0% of release 1.2's" \
	  $(HOLD_CELLS_CASES_DIR)/release/summary.txt

hold-cells-cases:
	@mkdir -p $(HOLD_CELLS_CASES_DIR)/no_paths $(HOLD_CELLS_CASES_DIR)/cut_short
	! $(call hold_cells_run,$(HOLD_CELLS_CASES_DIR)/no_top,7_recovery,$(HOLD_CELLS_CASES_DIR)/missing,) \
	  > $(HOLD_CELLS_CASES_DIR)/missing.log 2>&1
	grep -q '^FAIL hold cells: no database .*/no_top/7_recovery.def' $(HOLD_CELLS_CASES_DIR)/missing.log
	! python3 flow/scripts/hold_cells.py --reports $(HOLD_CELLS_CASES) --margin 10 --reference 0.6270,0.001901307,8 \
	  --out $(HOLD_CELLS_CASES_DIR)/full > $(HOLD_CELLS_CASES_DIR)/full.log 2>&1
	grep -q "^FAIL hold cells: area 0.6270 um2, 100.0% .* 8 cells against 8" $(HOLD_CELLS_CASES_DIR)/full/summary.txt
	python3 flow/scripts/hold_cells.py --reports $(HOLD_CELLS_CASES) --margin 10 --reference 1.2541,0.003803,16 \
	  --out $(HOLD_CELLS_CASES_DIR)/half > $(HOLD_CELLS_CASES_DIR)/half.log 2>&1
	grep -q "^PASS hold cells: area 0.6270 um2, 50.0% .* 50.0% " $(HOLD_CELLS_CASES_DIR)/half/summary.txt
	grep -v '^path' $(HOLD_CELLS_CASES)/ss.txt | sed 's/^end\t\([0-9]*\)\t[0-9]*$$/end\t\1\t0/' \
	  > $(HOLD_CELLS_CASES_DIR)/no_paths/ss.txt
	cp $(HOLD_CELLS_CASES)/ff.txt $(HOLD_CELLS_CASES)/tt.txt $(HOLD_CELLS_CASES_DIR)/no_paths/
	! python3 flow/scripts/hold_cells.py --reports $(HOLD_CELLS_CASES_DIR)/no_paths --margin 10 \
	  --out $(HOLD_CELLS_CASES_DIR)/no_paths > $(HOLD_CELLS_CASES_DIR)/no_paths.log 2>&1
	grep -q '^FAIL hold cells: .*ss.txt: no path section for 7 chain ends' $(HOLD_CELLS_CASES_DIR)/no_paths.log
	head -n -1 $(HOLD_CELLS_CASES)/tt.txt > $(HOLD_CELLS_CASES_DIR)/cut_short/tt.txt
	cp $(HOLD_CELLS_CASES)/ff.txt $(HOLD_CELLS_CASES)/ss.txt $(HOLD_CELLS_CASES_DIR)/cut_short/
	! python3 flow/scripts/hold_cells.py --reports $(HOLD_CELLS_CASES_DIR)/cut_short --margin 10 \
	  --out $(HOLD_CELLS_CASES_DIR)/cut_short > $(HOLD_CELLS_CASES_DIR)/cut_short.log 2>&1
	grep -q '^FAIL hold cells: .*tt.txt: no end line, the report is cut short' $(HOLD_CELLS_CASES_DIR)/cut_short.log
	@echo "hold-cells-cases: the hold-cell check failed where it must"
