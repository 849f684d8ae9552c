# Tile port budgets: the tile's boundary cells flat in each copy against the tile alone

BUDGET_DIR = $(CHECKS_DIR)/tile_budgets
BUDGET_CASES := tests/cases/budgets
BUDGET_STAGES := 6_final 7_recovery
BUDGET_CORNERS := SS FF
BUDGET_TILE_SDC ?= $(TILE_SDC_FUNC)

# Margin on every boundary pin in ps (doc/plan.rst, "Tile port budgets")
BUDGET_MARGIN ?= 10

ifeq ($(GRADE),1060)
TILE_BUDGET_CONFIGS := signoff/tfu_tile.toml signoff/tfu_tile_recovery.toml
else
TILE_BUDGET_CONFIGS := $(wildcard signoff/tfu_tile_$(GRADE)*.toml)
endif

# budget_session: side, stage, corner, tile constraints, table
define budget_session
BUDGET_SIDE=$(1) BUDGET_CORNER=$(3) TILE_SDC=$(4) BUDGET_TABLE=$(5) \
  TOP_NETLIST=$(TOP_DIR)/$(2).v TOP_SPEF=$(TOP_DIR)/$(2).rcx.spef \
  TILE_NETLIST=$(TILE_DIR)/$(2).v TILE_SPEF=$(TILE_DIR)/$(2).rcx.spef \
  timeout 1800 $(LAYOUT) flow/scripts/tile_budgets.tcl > $(basename $(5)).log 2>&1 \
  || { echo "FAIL $(1) session of $(2) at $(3), see $(basename $(5)).log"; tail -5 $(basename $(5)).log; }
endef

# budget_check: tile constraints, folder of the alone tables, report,
# stages, then options
define budget_check
python3 flow/scripts/tile_budgets.py --tile-sdc $(1) --report $(3) --margin $(BUDGET_MARGIN) $(5) \
  $(foreach stage,$(4),$(foreach corner,$(BUDGET_CORNERS),\
    --pair $(stage):$(corner)=$(BUDGET_DIR)/flat_$(stage)_$(corner).tsv,$(2)/alone_$(stage)_$(corner).tsv))
endef

.PHONY: tile-budgets tile-budgets-cases

# The closed pair and the recovered pair of the grade
tile-budgets:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/*.tsv
	@$(foreach stage,$(BUDGET_STAGES),$(foreach corner,$(BUDGET_CORNERS),\
	  $(call budget_session,flat,$(stage),$(corner),-,$(BUDGET_DIR)/flat_$(stage)_$(corner).tsv); \
	  $(call budget_session,alone,$(stage),$(corner),$(BUDGET_TILE_SDC),$(BUDGET_DIR)/alone_$(stage)_$(corner).tsv);))
	$(call budget_check,$(BUDGET_TILE_SDC),$(BUDGET_DIR),$(BUDGET_DIR)/report.txt,$(BUDGET_STAGES),\
	  $(addprefix --config ,$(TILE_BUDGET_CONFIGS)))

# Tile constraints whose lane_word budget sits 20 ps under what the check
# needs on the closed pair of the 1.06 GHz grade. The tile is timed alone
# with them here, and the flat tables are tile-budgets'.
tile-budgets-cases:
	@mkdir -p $(BUDGET_DIR)/cases
	@rm -f $(BUDGET_DIR)/cases/*.tsv
	@$(foreach corner,$(BUDGET_CORNERS),\
	  $(call budget_session,alone,6_final,$(corner),$(BUDGET_CASES)/tfu_tile_func.sdc,$(BUDGET_DIR)/cases/alone_6_final_$(corner).tsv);)
	! $(call budget_check,$(BUDGET_CASES)/tfu_tile_func.sdc,$(BUDGET_DIR)/cases,$(BUDGET_DIR)/cases/report.txt,6_final,\
	  --skip-configs) > $(BUDGET_DIR)/cases/check.log 2>&1
	grep '^FAIL 6_final:SS: g_tile\[[0-7]\]\.u_tile/lane_word\[[0-9]*\] at input[0-9]*/Y is .* short of M = 10 ps on the input budget of 710 ps' \
	  $(BUDGET_DIR)/cases/report.txt
	@echo "tile-budgets-cases: the budget check failed where it must"
