# Macro abstracts of the two grades, and the cells that layout adds

ABSTRACTS_DIR ?= $(BUILD)/abstracts
ABSTRACT_CASES := tests/cases/abstracts

.PHONY: abstract-macro abstract-compare abstract-compare-cases cell-kinds cell-kinds-cases

# Macro abstract
#
# The views' own SS session on the level's database, with the tile's
# hand-off views, written here instead of into the views. It writes the SS
# model too, which nothing here reads.
ABSTRACT_WORK := $(ABSTRACTS_DIR)/work

abstract-macro:
	mkdir -p $(ABSTRACTS_DIR)/$(TOP) $(ABSTRACT_WORK)
	rm -f $(ABSTRACT_WORK)/$(TOP).raw.lef $(ABSTRACT_WORK)/$(TOP).pins.tsv $(ABSTRACTS_DIR)/$(TOP)/$(TOP).lef
	grep -v '^set_driving_cell' $(TOP_SDC_FUNC) > $(ABSTRACT_WORK)/$(TOP)_view.sdc
	$(TOP_VIEW_ENV) SDC_FUNC=$(ABSTRACT_WORK)/$(TOP)_view.sdc CORNER=SS VIEW_OUT=$(ABSTRACT_WORK) \
	  VIEW_ABSTRACT=$(ABSTRACT_WORK)/$(TOP) $(LAYOUT) flow/scripts/level_views.tcl \
	  > $(ABSTRACT_WORK)/$(TOP)_SS.log 2>&1 || { tail -20 $(ABSTRACT_WORK)/$(TOP)_SS.log; exit 1; }
	python3 flow/scripts/abstract_pins.py --cover-own $(ABSTRACT_WORK)/$(TOP).raw.lef $(ABSTRACT_WORK)/$(TOP).pins.tsv \
	  $(ABSTRACTS_DIR)/$(TOP)/$(TOP).lef
	python3 flow/scripts/abstract_pins.py --check $(ABSTRACTS_DIR)/$(TOP)/$(TOP).lef $(ABSTRACT_WORK)/$(TOP).pins.tsv

# Abstract comparison
#
# Each abstract of ABSTRACT_A against the one in the same place of
# ABSTRACT_B: by default the macro's of the two grades, which must be
# interchangeable. The tiles inside may differ, since the chip never sees
# them.
ABSTRACT_A ?= $(BUILD_ROOT)/views/1060/$(TOP)/$(TOP).lef
ABSTRACT_B ?= $(BUILD_ROOT)/views/1150/$(TOP)/$(TOP).lef
ABSTRACT_COMPARE_DIR ?= $(BUILD_ROOT)/abstracts_compare

abstract-compare:
	@test $(words $(ABSTRACT_A)) -eq $(words $(ABSTRACT_B)) || \
	  { echo "abstract-compare: ABSTRACT_A and ABSTRACT_B name different numbers of abstracts"; exit 1; }
	mkdir -p $(ABSTRACT_COMPARE_DIR)
	failed=0; index=0; \
	for pair in $(join $(ABSTRACT_A),$(addprefix :,$(ABSTRACT_B))); do \
	  first=$${pair%%:*}; second=$${pair#*:}; index=$$((index + 1)); \
	  report=$(ABSTRACT_COMPARE_DIR)/$${index}_$$(basename $$first .lef).txt; \
	  python3 flow/scripts/compare_abstracts.py $$first $$second > $$report 2>&1 || failed=1; \
	  echo "$$first against $$second:"; tail -n 3 $$report; \
	done; \
	exit $$failed

# Each grade's macro abstract against release 1.2's of the same grade, so
# that a new layout stays a drop-in revision of the released macro
ABSTRACT_RELEASE_DIR := tests/reference/release_1_2
ABSTRACT_RELEASE_WORK = $(BUILD_ROOT)/abstracts_release

.PHONY: abstract-compare-release
abstract-compare-release:
	mkdir -p $(ABSTRACT_RELEASE_WORK)
	for grade in 1060 1150; do gzip -dc $(ABSTRACT_RELEASE_DIR)/$(TOP)_$$grade.lef.gz > $(ABSTRACT_RELEASE_WORK)/$(TOP)_$$grade.lef; done
	$(MAKE) --no-print-directory abstract-compare ABSTRACT_COMPARE_DIR=$(ABSTRACT_RELEASE_WORK)/compare \
	  ABSTRACT_A="$(BUILD_ROOT)/views/1060/$(TOP)/$(TOP).lef $(BUILD_ROOT)/views/1150/$(TOP)/$(TOP).lef" \
	  ABSTRACT_B="$(ABSTRACT_RELEASE_WORK)/$(TOP)_1060.lef $(ABSTRACT_RELEASE_WORK)/$(TOP)_1150.lef"

# The comparison must fail on a cut-down macro abstract with one pin moved
# two tracks and on one with a pin renamed, and on an empty and a missing
# file, and pass the cut-down abstract against itself
ABSTRACT_CASES_OUT := $(ABSTRACT_COMPARE_DIR)/cases

abstract-compare-cases:
	mkdir -p $(ABSTRACT_CASES_OUT)
	: > $(ABSTRACT_CASES_OUT)/empty.lef
	python3 flow/scripts/compare_abstracts.py $(ABSTRACT_CASES)/tfu_small.lef $(ABSTRACT_CASES)/tfu_small.lef \
	  > $(ABSTRACT_CASES_OUT)/same.log 2>&1
	grep -q '^PASS  same outline, class, 3 pins with their 11 shapes' $(ABSTRACT_CASES_OUT)/same.log
	! python3 flow/scripts/compare_abstracts.py $(ABSTRACT_CASES)/tfu_small.lef $(ABSTRACT_CASES)/tfu_pin_moved.lef \
	  > $(ABSTRACT_CASES_OUT)/moved.log 2>&1
	grep -q 'FAIL  pin fill_data\[0\] shape M5 RECT 138.768 0 138.792 0.084 only in the second' \
	  $(ABSTRACT_CASES_OUT)/moved.log
	grep -q 'compare_abstracts: 6 differences' $(ABSTRACT_CASES_OUT)/moved.log
	! python3 flow/scripts/compare_abstracts.py $(ABSTRACT_CASES)/tfu_small.lef $(ABSTRACT_CASES)/tfu_pin_renamed.lef \
	  > $(ABSTRACT_CASES_OUT)/renamed.log 2>&1
	grep -q 'FAIL  pin tex_data\[0\] only in the first' $(ABSTRACT_CASES_OUT)/renamed.log
	grep -q 'FAIL  pin tex_word\[0\] only in the second' $(ABSTRACT_CASES_OUT)/renamed.log
	! python3 flow/scripts/compare_abstracts.py $(ABSTRACT_CASES)/tfu_small.lef $(ABSTRACT_CASES_OUT)/empty.lef \
	  > $(ABSTRACT_CASES_OUT)/empty.log 2>&1
	grep -q 'empty.lef: no macro' $(ABSTRACT_CASES_OUT)/empty.log
	! python3 flow/scripts/compare_abstracts.py $(ABSTRACT_CASES)/tfu_small.lef $(ABSTRACT_CASES_OUT)/missing.lef \
	  > $(ABSTRACT_CASES_OUT)/missing.log 2>&1
	grep -q 'missing.lef: .*No such file' $(ABSTRACT_CASES_OUT)/missing.log
	@echo "abstract-compare-cases: the comparison failed where it must"

# Cells by kind
#
# Each level's routed and recovered database against its synthesized
# netlist. The placed database tells the buffers that timing-driven
# placement keeps from repair_timing's, since both are named rebuffer.
CELL_KINDS_DIR = $(CHECKS_DIR)/cell_kinds
CELL_KINDS_STAGES := 6_final 7_recovery
CELL_KINDS_CASES := tests/cases/cell_kinds

cell-kinds:
	mkdir -p $(CELL_KINDS_DIR)
	for level in $(TILE):$(TILE_DIR) $(TOP):$(TOP_DIR); do \
	  for stage in $(CELL_KINDS_STAGES); do \
	    python3 flow/scripts/cell_kinds.py --design $${level%%:*} --synth $${level#*:}/1_synth.v \
	      --placed $${level#*:}/3_place.def $${level#*:}/$$stage.def > $(CELL_KINDS_DIR)/$${level%%:*}_$$stage.txt; \
	  done; \
	done
	python3 flow/scripts/cell_kinds.py --table $(foreach stage,$(CELL_KINDS_STAGES),\
	  $(TILE)_$(stage)=$(CELL_KINDS_DIR)/$(TILE)_$(stage).txt $(TOP)_$(stage)=$(CELL_KINDS_DIR)/$(TOP)_$(stage).txt) \
	  > $(CELL_KINDS_DIR)/table.rst
	grep -H -A2 '^other cells' $(CELL_KINDS_DIR)/*_*.txt

# The count must sort a buffer on a routed wire, a limit ECO buffer and a delay cell of any
# name, fail on an added cell of a name that it does not know and list it,
# and fail on a netlist with a statement that is no instance and on a
# database cut short
cell-kinds-cases:
	mkdir -p $(CELL_KINDS_DIR)/cases
	python3 flow/scripts/cell_kinds.py --design $(TILE) --synth $(CELL_KINDS_CASES)/synth.v \
	  --placed $(CELL_KINDS_CASES)/placed.def $(CELL_KINDS_CASES)/sorted.def > $(CELL_KINDS_DIR)/cases/sorted.txt
	grep -q '^repair_design buffers of placement  *1$$' $(CELL_KINDS_DIR)/cases/sorted.txt
	grep -q '^synthesized, removed by layout  *1$$' $(CELL_KINDS_DIR)/cases/sorted.txt
	grep -q '^repair_design buffers on routed wires  *1$$' $(CELL_KINDS_DIR)/cases/sorted.txt
	grep -q '^limit buffers on routed wires  *1$$' $(CELL_KINDS_DIR)/cases/sorted.txt
	grep -q '^hold buffers  *2$$' $(CELL_KINDS_DIR)/cases/sorted.txt
	grep -q '^hold buffers, delay cells (HB\*)  *1$$' $(CELL_KINDS_DIR)/cases/sorted.txt
	! python3 flow/scripts/cell_kinds.py --design $(TILE) --synth $(CELL_KINDS_CASES)/synth.v \
	  --placed $(CELL_KINDS_CASES)/placed.def $(CELL_KINDS_CASES)/final.def > $(CELL_KINDS_DIR)/cases/final.txt 2>&1
	grep -q '^  spare_inv: 1: spare_inv4 (INVx1_ASAP7_75t_R)' $(CELL_KINDS_DIR)/cases/final.txt
	grep -q 'final.def: added cells of no known kind: 1' $(CELL_KINDS_DIR)/cases/final.txt
	! python3 flow/scripts/cell_kinds.py --design $(TILE) --synth $(CELL_KINDS_CASES)/bad_synth.v \
	  --placed $(CELL_KINDS_CASES)/placed.def $(CELL_KINDS_CASES)/final.def > $(CELL_KINDS_DIR)/cases/bad_synth.log 2>&1
	grep -q 'bad_synth.v: statement 6 is no instance' $(CELL_KINDS_DIR)/cases/bad_synth.log
	! python3 flow/scripts/cell_kinds.py --design $(TILE) --synth $(CELL_KINDS_CASES)/synth.v \
	  --placed $(CELL_KINDS_CASES)/placed.def $(CELL_KINDS_CASES)/truncated.def > $(CELL_KINDS_DIR)/cases/truncated.log 2>&1
	grep -q 'truncated.def: COMPONENTS declares 10 cells, 9 read' $(CELL_KINDS_DIR)/cases/truncated.log
	@echo "cell-kinds-cases: the count failed where it must"
