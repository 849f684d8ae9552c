# Tile port budgets: the tile's boundary cells flat in each copy against the tile alone

BUDGET_DIR = $(CHECKS_DIR)/tile_budgets
BUDGET_CASES := tests/cases/budgets
BUDGET_STAGES := 6_final 7_recovery
BUDGET_CORNERS := SS FF
BUDGET_TILE_SDC ?= $(TILE_SDC_FUNC)

# Margin on every boundary pin in ps (doc/plan.rst, "Tile port budgets")
BUDGET_MARGIN ?= 10

# What the budget views keep beyond the margin (E). None: the top's repairs
# already aim their own margins past every requirement of the views (setup
# 25 ps at 1.06 GHz and 15 ps at 1.15 GHz, hold 10 ps), and its final stage
# repairs any path left under half of them (doc/plan.rst, "Tile port
# budgets").
BUDGET_VIEW_EXTRA ?= 0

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
# needs on the closed pair of the 1.06 GHz grade (664 ps), the others at
# budgets that pass there. The tile is timed alone
# with them here, and the flat tables are tile-budgets'.
tile-budgets-cases:
	@mkdir -p $(BUDGET_DIR)/cases
	@rm -f $(BUDGET_DIR)/cases/*.tsv
	@$(foreach corner,$(BUDGET_CORNERS),\
	  $(call budget_session,alone,6_final,$(corner),$(BUDGET_CASES)/tfu_tile_func.sdc,$(BUDGET_DIR)/cases/alone_6_final_$(corner).tsv);)
	! $(call budget_check,$(BUDGET_CASES)/tfu_tile_func.sdc,$(BUDGET_DIR)/cases,$(BUDGET_DIR)/cases/report.txt,6_final,\
	  --skip-configs) > $(BUDGET_DIR)/cases/check.log 2>&1
	grep '^FAIL 6_final:SS: g_tile\[[0-7]\]\.u_tile/lane_word\[[0-9]*\] at input[0-9]*/Y is .* short of M = 10 ps on the input budget of 645 ps' \
	  $(BUDGET_DIR)/cases/report.txt
	@echo "tile-budgets-cases: the budget check failed where it must"

# Budget views for the top's layout: each corner's timing view of the tile,
# its arcs at each port moved by the tile's own slack there (the tile alone
# on its sign-off constraints) plus the margin and the layout's extra
$(TILE_STAMPS)/budget_views: $(TILE_VIEW_FILES) $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.rcx.spef $(TILE_SDC_FUNC) \
                             flow/scripts/port_slacks.tcl flow/scripts/budget_views.py flow/common/libraries.tcl FORCE
	$(call write_stamp,$(TILE_CORNERS) margin $(BUDGET_MARGIN) extra $(BUDGET_VIEW_EXTRA))

$(TILE_BUDGET_VIEW_FILES) &: $(TILE_STAMPS)/budget_views
	rm -rf $(TILE_BUDGET_VIEWS)
	mkdir -p $(TILE_BUDGET_VIEWS)/logs
	for corner in $(TILE_CORNERS); do \
	  log=$(TILE_BUDGET_VIEWS)/logs/slacks_$$corner.log; \
	  SLACK_CORNER=$$corner SLACK_NETLIST=$(TILE_DIR)/6_final.v SLACK_SPEF=$(TILE_DIR)/6_final.rcx.spef \
	  SLACK_SDC=$(TILE_SDC_FUNC) SLACK_TABLE=$(TILE_BUDGET_VIEWS)/slacks_$$corner.tsv \
	    $(LAYOUT) flow/scripts/port_slacks.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q '^port slacks: ' $$log || { echo "FAIL no port slacks in $$log"; exit 1; }; \
	  python3 flow/scripts/budget_views.py --lib $(TILE_VIEWS)/$(TILE)_$${corner,,}.lib \
	    --slacks $(TILE_BUDGET_VIEWS)/slacks_$$corner.tsv --corner $$corner \
	    --margin $(BUDGET_MARGIN) --extra $(BUDGET_VIEW_EXTRA) --out $(TILE_BUDGET_VIEWS)/$(TILE)_$${corner,,}.lib \
	    || exit 1; \
	done

.PHONY: budget-views
budget-views: $(TILE_BUDGET_VIEW_FILES)
