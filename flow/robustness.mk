# Robustness of the top's layout: the grade's top laid out again with one
# settings change each, beside the release layout

ROBUSTNESS_DIR ?= $(BUILD)/robustness
ROBUSTNESS_VARIANTS ?= density_up density_down
ROBUSTNESS_SETTINGS := flow/top/variants
ROBUSTNESS_CASES := tests/cases/robustness
ROBUSTNESS_GRADE_NAME := $(if $(filter 1060,$(GRADE)),1.06,1.15) GHz

# The variants start from the release layout's synthesized netlist and time
# the grade's own tile. Their make runs take the tile's views as they stand
# (make -o), so the tile is never laid out again, not even in a copied
# build whose stamps name other paths.
ROBUSTNESS_TILE_FILES = $(TILE_VIEW_FILES) $(TILE_BUDGET_VIEW_FILES) $(TILE_RECOVERY_VIEW_FILES)

ROBUSTNESS_LEFS_TCL := source flow/common/libraries.tcl; puts [cell_lefs {LVT RVT SLVT}]
ROBUSTNESS_LEFS = $(shell echo '$(ROBUSTNESS_LEFS_TCL)' | tclsh)
ROBUSTNESS_GRADE_SETTINGS := flow/top/settings.tcl $(TOP_GRADE_SETTINGS)

# Arguments: output folder, NAME=FOLDER of each layout with the release
# first, then options
define robustness_table
python3 flow/scripts/robustness.py --title "Robustness of the top's layout, $(ROBUSTNESS_GRADE_NAME)" \
  $(addprefix --lef ,$(ROBUSTNESS_LEFS)) $(addprefix --layout ,$(2)) --out $(1) $(3)
endef

.PHONY: robustness robustness-cases

# The release layout in TOP_DIR is read as it stands and never remade here.
# A variant whose layout stops is still tabled, and fails there for its
# missing databases.
robustness:
	@mkdir -p $(ROBUSTNESS_DIR)
	@test -f $(TOP_DIR)/1_synth.v || { echo "FAIL robustness: no release layout in $(TOP_DIR)"; exit 1; }
	@for variant in $(ROBUSTNESS_VARIANTS); do \
	  folder=$(ROBUSTNESS_DIR)/$$variant/$(TOP); \
	  echo "robustness: $$variant into $$folder"; \
	  mkdir -p $$folder/logs $$folder/reports; \
	  for file in 1_synth.v 1_synth.sdc; do cmp -s $(TOP_DIR)/$$file $$folder/$$file || cp $(TOP_DIR)/$$file $$folder/; done; \
	  $(MAKE) --no-print-directory TOP_DIR=$$folder VARIANT_SETTINGS=$(ROBUSTNESS_SETTINGS)/$$variant.tcl \
	    $(addprefix -o ,$(ROBUSTNESS_TILE_FILES)) -o $$folder/1_synth.v $$folder/7_recovery.def \
	    > $(ROBUSTNESS_DIR)/$$variant.log 2>&1 \
	    || { tail -20 $(ROBUSTNESS_DIR)/$$variant.log; echo "robustness: the layout of $$variant stopped"; }; \
	done
	$(call robustness_table,$(ROBUSTNESS_DIR),release=$(TOP_DIR) \
	  $(foreach variant,$(ROBUSTNESS_VARIANTS),$(variant)=$(ROBUSTNESS_DIR)/$(variant)/$(TOP)),\
	  --settings "release=$(ROBUSTNESS_GRADE_SETTINGS)" \
	  $(foreach variant,$(ROBUSTNESS_VARIANTS),\
	    --settings "$(variant)=$(ROBUSTNESS_GRADE_SETTINGS) $(ROBUSTNESS_SETTINGS)/$(variant).tcl"))

# Hand-made layouts: a variant that passes, and one for each bound, each a
# copy of it with one file changed
ROBUSTNESS_CASES_OUT := $(ROBUSTNESS_DIR)/cases
ROBUSTNESS_BAD_CASES := slvt_away leakage_up hold_negative same_place missing_report

robustness-cases:
	rm -rf $(ROBUSTNESS_CASES_OUT)
	mkdir -p $(ROBUSTNESS_CASES_OUT)
	for case in passing $(ROBUSTNESS_BAD_CASES); do cp -r $(ROBUSTNESS_CASES)/variant $(ROBUSTNESS_CASES_OUT)/$$case; done
	cp $(ROBUSTNESS_CASES)/slvt_away/6_final.def $(ROBUSTNESS_CASES_OUT)/slvt_away/
	cp $(ROBUSTNESS_CASES)/leakage_up/7_recovery.TT.figures $(ROBUSTNESS_CASES_OUT)/leakage_up/reports/
	cp $(ROBUSTNESS_CASES)/hold_negative/7_recovery.FF.figures $(ROBUSTNESS_CASES_OUT)/hold_negative/reports/
	cp $(ROBUSTNESS_CASES)/release/3_place.def $(ROBUSTNESS_CASES_OUT)/same_place/
	rm $(ROBUSTNESS_CASES_OUT)/missing_report/reports/6_final.SS.figures
	$(call robustness_table,$(ROBUSTNESS_CASES_OUT)/pass,release=$(ROBUSTNESS_CASES)/release \
	  passing=$(ROBUSTNESS_CASES_OUT)/passing) > $(ROBUSTNESS_CASES_OUT)/pass.log 2>&1 \
	  || { cat $(ROBUSTNESS_CASES_OUT)/pass.log; exit 1; }
	grep -q '^PASS robustness: 1 variants against release, 0 failures' $(ROBUSTNESS_CASES_OUT)/pass.log
	! $(call robustness_table,$(ROBUSTNESS_CASES_OUT)/fail,release=$(ROBUSTNESS_CASES)/release \
	  $(foreach case,passing $(ROBUSTNESS_BAD_CASES),$(case)=$(ROBUSTNESS_CASES_OUT)/$(case))) \
	  > $(ROBUSTNESS_CASES_OUT)/fail.log 2>&1
	grep -q '^PASS passing$$' $(ROBUSTNESS_CASES_OUT)/fail.log
	grep -q '^FAIL slvt_away: SLVT 16.0% of the own logic cells in 6_final, +6.0 points' $(ROBUSTNESS_CASES_OUT)/fail.log
	grep -q "^FAIL leakage_up: own-cell leakage at TT 52.40 uW in 7_recovery, +31.0% from the release layout's 40.00 uW" \
	  $(ROBUSTNESS_CASES_OUT)/fail.log
	grep -q '^FAIL hold_negative: hold slack -1.3 ps in 7_recovery' $(ROBUSTNESS_CASES_OUT)/fail.log
	grep -q "^FAIL same_place: the placed database has the release layout's digest" $(ROBUSTNESS_CASES_OUT)/fail.log
	grep -q '^FAIL missing_report: no figures .*/missing_report/reports/6_final.SS.figures' $(ROBUSTNESS_CASES_OUT)/fail.log
	grep -q '^FAIL robustness: 6 variants against release, 5 failures' $(ROBUSTNESS_CASES_OUT)/fail.log
	@echo "robustness-cases: the robustness check failed where it must"
