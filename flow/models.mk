# Timing models against the netlists and parasitics that they stand for

# Stages are timed on the parasitics that sign-off extracts, and the
# delivered models are checked unless other folders are named
MODEL_CHECK_DIR ?= $(CHECKS_DIR)/models
MODEL_CORNERS := SS FF
MODEL_SPEF ?= rcx.spef
MODEL_TILE_VIEWS ?= $(TILE_HANDOFF)
MODEL_TOP_VIEWS ?= $(TOP_HANDOFF)

.PHONY: model-check model-check-recovered model-check-macro model-check-closed model-check-cases

# model_env: stage of both levels
model_env = TOP_NETLIST=$(TOP_DIR)/$(1).v TOP_SPEF=$(TOP_DIR)/$(1).$(MODEL_SPEF) \
            TILE_NETLIST=$(TILE_DIR)/$(1).v TILE_SPEF=$(TILE_DIR)/$(1).$(MODEL_SPEF)

# model_session: folder, session, view, environment. The corner comes from
# the shell's loop, and a failed session leaves its reason in place of the
# pin table, which fails the comparison.
model_session = MODEL_SESSION=$(2) MODEL_VIEW=$(3) MODEL_CORNER=$$corner $(4) \
  MODEL_TSV=$(1)/$(2)_$(3)_$${corner}.tsv timeout 900 $(LAYOUT) flow/scripts/model_check.tcl \
  > $(1)/$(2)_$(3)_$${corner}.log 2>&1 || echo "FAIL $(2) $(3) session at $$corner, see $(1)/$(2)_$(3)_$${corner}.log"

# model_tables: folder and session, for both views at every corner
model_tables = $(foreach view,model netlist,$(foreach corner,$(MODEL_CORNERS),$(1)/$(2)_$(view)_$(corner).tsv))

# model_pair: folder, stage, the tile's models, title. The tile in the top
# as its model and as its netlist, each reading the constraints as the
# model's session resolved them, then the tile alone at the slews and
# loads that each copy's model sees in the top.
define model_pair
@rm -rf $(1)
@mkdir -p $(1)
@for corner in $(MODEL_CORNERS); do \
  name=$$(echo $$corner | tr A-Z a-z); \
  $(call model_session,$(1),context,model,$(call model_env,$(2)) MODEL_LIB=$(3)/$(TILE)_$$name.lib \
    MODEL_NETLIST=$(3)/$(TILE).v MODEL_SDC=$(TOP_SDC_FUNC) MODEL_SDC_OUT=$(1)/context_$${corner}.sdc); \
  $(call model_session,$(1),context,netlist,$(call model_env,$(2)) MODEL_SDC=$(1)/context_$${corner}.sdc); \
  for view in model netlist; do \
    $(call model_session,$(1),$(TILE),$${view},$(call model_env,$(2)) MODEL_LIB=$(3)/$(TILE)_$$name.lib \
      MODEL_SDC=$(TILE_SDC_FUNC) MODEL_SLEWS=$(1)/context_model_$${corner}.tsv); \
  done; \
done
@python3 flow/scripts/model_compare.py --title "$(strip $(4))" \
  --table "$(TILE) in $(TOP), the tile as its model and as its netlist" $(call model_tables,$(1),context) \
  --table "$(TILE) alone, at the slews and loads of each copy in $(TOP)" $(call model_tables,$(1),$(TILE)) \
  --report $(1)/report.txt --arcs $(1)/arcs.txt
endef

# The delivered macro: the recovered pair with the tile's hand-off models,
# and the top's own models against both netlists flat
model-check:
	@$(MAKE) --no-print-directory -k model-check-recovered model-check-macro

model-check-recovered:
	$(call model_pair,$(MODEL_CHECK_DIR)/recovered,7_recovery,$(MODEL_TILE_VIEWS),\
	  recovered pair (7_recovery) with the tile's models in $(MODEL_TILE_VIEWS))

model-check-macro:
	@rm -rf $(MODEL_CHECK_DIR)/macro
	@mkdir -p $(MODEL_CHECK_DIR)/macro
	@for corner in $(MODEL_CORNERS); do \
	  name=$$(echo $$corner | tr A-Z a-z); \
	  for view in model netlist; do \
	    $(call model_session,$(MODEL_CHECK_DIR)/macro,$(TOP),$${view},$(call model_env,7_recovery) \
	      MODEL_LIB=$(MODEL_TOP_VIEWS)/$(TOP)_$$name.lib MODEL_NETLIST=$(MODEL_TOP_VIEWS)/$(TOP).v \
	      MODEL_SDC=$(TOP_SDC_FUNC)); \
	  done; \
	done
	@python3 flow/scripts/model_compare.py --title "macro with the models in $(MODEL_TOP_VIEWS)" \
	  --table "$(TOP) alone, its model and both levels' netlists flat" \
	  $(call model_tables,$(MODEL_CHECK_DIR)/macro,$(TOP)) \
	  --report $(MODEL_CHECK_DIR)/macro/report.txt --arcs $(MODEL_CHECK_DIR)/macro/arcs.txt

# The closed pair with the tile's models that the top was laid out against
model-check-closed:
	$(call model_pair,$(MODEL_CHECK_DIR)/closed,6_final,$(TILE_VIEWS),closed pair (6_final) with the tile's views)

# The check on a tile model whose setup at one lane_word pin is 10 ps too
# large, in the closed pair: the arc passes with the model as written and
# fails with the copy
MODEL_CASE_DIR = $(MODEL_CHECK_DIR)/cases
MODEL_CASE_PIN := lane_word[64]
MODEL_CASE_ARC := setup SS +g_tile\[[0-7]\]\.u_tile/lane_word\[64\]

model-check-cases:
	@rm -rf $(MODEL_CASE_DIR)
	@mkdir -p $(MODEL_CASE_DIR)/intact $(MODEL_CASE_DIR)/raised
	python3 flow/scripts/raise_setup.py $(TILE_VIEWS)/$(TILE)_ss.lib $(MODEL_CASE_DIR)/$(TILE)_ss.lib \
	  --pin '$(MODEL_CASE_PIN)' --ps 10
	@corner=SS; \
	$(call model_session,$(MODEL_CASE_DIR)/intact,context,model,$(call model_env,6_final) \
	  MODEL_LIB=$(TILE_VIEWS)/$(TILE)_ss.lib MODEL_NETLIST=$(TILE_VIEWS)/$(TILE).v MODEL_SDC=$(TOP_SDC_FUNC) \
	  MODEL_SDC_OUT=$(MODEL_CASE_DIR)/context_SS.sdc); \
	$(call model_session,$(MODEL_CASE_DIR)/intact,context,netlist,$(call model_env,6_final) \
	  MODEL_SDC=$(MODEL_CASE_DIR)/context_SS.sdc); \
	$(call model_session,$(MODEL_CASE_DIR)/raised,context,model,$(call model_env,6_final) \
	  MODEL_LIB=$(MODEL_CASE_DIR)/$(TILE)_ss.lib MODEL_SDC=$(TOP_SDC_FUNC))
	-python3 flow/scripts/model_compare.py --title "intact tile model" --table "$(TILE) in $(TOP)" \
	  $(MODEL_CASE_DIR)/intact/context_{model,netlist}_SS.tsv --report $(MODEL_CASE_DIR)/intact.txt \
	  --arcs $(MODEL_CASE_DIR)/intact_arcs.txt > /dev/null
	grep -Eq '^PASS  $(MODEL_CASE_ARC) ' $(MODEL_CASE_DIR)/intact_arcs.txt
	! grep -Eq '^FAIL  $(MODEL_CASE_ARC) ' $(MODEL_CASE_DIR)/intact_arcs.txt
	! python3 flow/scripts/model_compare.py --title "tile model with $(MODEL_CASE_PIN) setup raised by 10 ps" \
	  --table "$(TILE) in $(TOP)" $(MODEL_CASE_DIR)/raised/context_model_SS.tsv \
	  $(MODEL_CASE_DIR)/intact/context_netlist_SS.tsv --report $(MODEL_CASE_DIR)/raised.txt \
	  --arcs $(MODEL_CASE_DIR)/raised_arcs.txt > /dev/null
	grep -E '^FAIL  $(MODEL_CASE_ARC) ' $(MODEL_CASE_DIR)/raised_arcs.txt
	grep -q '^FAIL model check: tile model with' $(MODEL_CASE_DIR)/raised.txt
	@echo "model-check-cases: the model check failed where it must"
