# Timing models against the netlists and parasitics that they stand for

# Stages are timed on the parasitics that sign-off extracts, and the
# delivered models are checked unless other folders are named
MODEL_CHECK_DIR ?= $(CHECKS_DIR)/models
MODEL_CORNERS := SS TT FF
MODEL_MODES := func shift
MODEL_SPEF ?= rcx.spef
MODEL_TILE_VIEWS ?= $(TILE_HANDOFF)
MODEL_TOP_VIEWS ?= $(TOP_HANDOFF)

.PHONY: model-check model-check-recovered model-check-macro model-check-closed model-check-cases

# model_env: stage of both levels
model_env = TOP_NETLIST=$(TOP_DIR)/$(1).v TOP_SPEF=$(TOP_DIR)/$(1).$(MODEL_SPEF) \
            TILE_NETLIST=$(TILE_DIR)/$(1).v TILE_SPEF=$(TILE_DIR)/$(1).$(MODEL_SPEF)

# model_loops: shell loops over the corners and modes, which set corner,
# mode, the corner's name in the Liberty files (name) and each level's
# constraints. End with model_loops_end.
#
# Shift mode reads the same models as functional mode. scan_en is held in
# both, so no arc of a scan port depends on it, and the check holds the
# scan ports' arcs to the netlists timed with scan_en high.
model_loops = for corner in $(MODEL_CORNERS); do for mode in $(MODEL_MODES); do \
  name=$$(echo $$corner | tr A-Z a-z); \
  if [ $$mode = func ]; then tile_sdc=$(TILE_SDC_FUNC); top_sdc=$(TOP_SDC_FUNC); \
  else tile_sdc=$(TILE_SDC_SHIFT); top_sdc=$(TOP_SDC_SHIFT); fi;
model_loops_end = done; done

# model_session: folder, session, view, environment. A failed session
# leaves its reason in place of the pin table, which fails the comparison.
model_session = MODEL_SESSION=$(2) MODEL_VIEW=$(3) MODEL_CORNER=$$corner MODEL_MODE=$$mode $(4) \
  MODEL_TSV=$(1)/$(2)_$(3)_$${corner}_$${mode}.tsv timeout 900 $(LAYOUT) flow/scripts/model_check.tcl \
  > $(1)/$(2)_$(3)_$${corner}_$${mode}.log 2>&1 \
  || echo "FAIL $(2) $(3) session at $$corner in $$mode mode, see $(1)/$(2)_$(3)_$${corner}_$${mode}.log"

# model_tables: folder and session, for both views at every corner and mode
model_tables = $(foreach view,model netlist,$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),\
                 $(1)/$(2)_$(view)_$(corner)_$(mode).tsv)))

# model_pair: folder, stage, the tile's models, title. The tile in the top
# as its model and as its netlist, each reading the constraints as the
# model's session resolved them, then the tile alone at the slews and
# loads that each copy's model sees in the top.
define model_pair
@rm -rf $(1)
@mkdir -p $(1)
@$(model_loops) \
  $(call model_session,$(1),context,model,$(call model_env,$(2)) MODEL_LIB=$(3)/$(TILE)_$$name.lib \
    MODEL_NETLIST=$(3)/$(TILE).v MODEL_SDC=$$top_sdc MODEL_SDC_OUT=$(1)/context_$${corner}_$${mode}.sdc); \
  $(call model_session,$(1),context,netlist,$(call model_env,$(2)) MODEL_SDC=$(1)/context_$${corner}_$${mode}.sdc); \
  for view in model netlist; do \
    $(call model_session,$(1),$(TILE),$${view},$(call model_env,$(2)) MODEL_LIB=$(3)/$(TILE)_$$name.lib \
      MODEL_SDC=$$tile_sdc MODEL_SLEWS=$(1)/context_model_$${corner}_$${mode}.tsv); \
  done; \
$(model_loops_end)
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
	@$(model_loops) \
	  for view in model netlist; do \
	    $(call model_session,$(MODEL_CHECK_DIR)/macro,$(TOP),$${view},$(call model_env,7_recovery) \
	      MODEL_LIB=$(MODEL_TOP_VIEWS)/$(TOP)_$$name.lib MODEL_NETLIST=$(MODEL_TOP_VIEWS)/$(TOP).v \
	      MODEL_SDC=$$top_sdc); \
	  done; \
	$(model_loops_end)
	@python3 flow/scripts/model_compare.py --title "macro with the models in $(MODEL_TOP_VIEWS)" \
	  --table "$(TOP) alone, its model and both levels' netlists flat" \
	  $(call model_tables,$(MODEL_CHECK_DIR)/macro,$(TOP)) \
	  --report $(MODEL_CHECK_DIR)/macro/report.txt --arcs $(MODEL_CHECK_DIR)/macro/arcs.txt

# The closed pair with the tile's models that the top was laid out against
model-check-closed:
	$(call model_pair,$(MODEL_CHECK_DIR)/closed,6_final,$(TILE_VIEWS),closed pair (6_final) with the tile's views)

# The check on copies of the tile's models with the setup of one pin
# raised, in the closed pair: the arc passes with the model as written and
# fails with the copy. Each case gives the corner, mode, pin and ps.
MODEL_CASE_DIR = $(MODEL_CHECK_DIR)/cases
MODEL_CASE_LIST := tests/cases/models/raised_setup.txt
MODEL_CASES := $(shell awk '!/^\#/ && NF == 4 { print $$1 ":" $$2 ":" $$3 ":" $$4 }' $(MODEL_CASE_LIST))

# model_case: corner, mode, pin, ps
define model_case
@mkdir -p $(MODEL_CASE_DIR)/$(1)_$(2)/intact $(MODEL_CASE_DIR)/$(1)_$(2)/raised
python3 flow/scripts/raise_setup.py $(TILE_VIEWS)/$(TILE)_$(call model_name,$(1)).lib \
  $(MODEL_CASE_DIR)/$(1)_$(2)/$(TILE)_$(call model_name,$(1)).lib --pin '$(3)' --ps $(4)
@corner=$(1); mode=$(2); \
$(call model_session,$(MODEL_CASE_DIR)/$(1)_$(2)/intact,context,model,$(call model_env,6_final) \
  MODEL_LIB=$(TILE_VIEWS)/$(TILE)_$(call model_name,$(1)).lib MODEL_NETLIST=$(TILE_VIEWS)/$(TILE).v \
  MODEL_SDC=$(call model_top_sdc,$(2)) MODEL_SDC_OUT=$(MODEL_CASE_DIR)/$(1)_$(2)/context.sdc); \
$(call model_session,$(MODEL_CASE_DIR)/$(1)_$(2)/intact,context,netlist,$(call model_env,6_final) \
  MODEL_SDC=$(MODEL_CASE_DIR)/$(1)_$(2)/context.sdc); \
$(call model_session,$(MODEL_CASE_DIR)/$(1)_$(2)/raised,context,model,$(call model_env,6_final) \
  MODEL_LIB=$(MODEL_CASE_DIR)/$(1)_$(2)/$(TILE)_$(call model_name,$(1)).lib MODEL_SDC=$(call model_top_sdc,$(2)))
-python3 flow/scripts/model_compare.py --title "intact tile model" --table "$(TILE) in $(TOP)" \
  $(MODEL_CASE_DIR)/$(1)_$(2)/intact/context_{model,netlist}_$(1)_$(2).tsv \
  --report $(MODEL_CASE_DIR)/$(1)_$(2)/intact.txt --arcs $(MODEL_CASE_DIR)/$(1)_$(2)/intact_arcs.txt > /dev/null
grep -Eq '^PASS  $(call model_case_arc,$(1),$(2),$(3)) ' $(MODEL_CASE_DIR)/$(1)_$(2)/intact_arcs.txt
! grep -Eq '^FAIL  $(call model_case_arc,$(1),$(2),$(3)) ' $(MODEL_CASE_DIR)/$(1)_$(2)/intact_arcs.txt
! python3 flow/scripts/model_compare.py --title "tile model with $(3) setup raised by $(4) ps" \
  --table "$(TILE) in $(TOP)" $(MODEL_CASE_DIR)/$(1)_$(2)/raised/context_model_$(1)_$(2).tsv \
  $(MODEL_CASE_DIR)/$(1)_$(2)/intact/context_netlist_$(1)_$(2).tsv --report $(MODEL_CASE_DIR)/$(1)_$(2)/raised.txt \
  --arcs $(MODEL_CASE_DIR)/$(1)_$(2)/raised_arcs.txt > /dev/null
grep -E '^FAIL  $(call model_case_arc,$(1),$(2),$(3)) ' $(MODEL_CASE_DIR)/$(1)_$(2)/raised_arcs.txt
grep -q '^FAIL model check: tile model with' $(MODEL_CASE_DIR)/$(1)_$(2)/raised.txt

endef

model_name = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
model_top_sdc = $(if $(filter func,$(1)),$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT))
model_case_fields = $(call model_case,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1)))
model_case_arc = setup $(1) $(2) +g_tile\[[0-7]\]\.u_tile/$(subst [,\[,$(subst ],\],$(3)))

# Then the tile's closed parasitics with a record that names the top's DEF
# instead of the tile's: the session must stop before it times anything.
MODEL_OTHER_DIR = $(MODEL_CASE_DIR)/other_layout

model-check-cases:
	@test -n "$(MODEL_CASES)" || { echo "FAIL no case in $(MODEL_CASE_LIST)"; exit 1; }
	@rm -rf $(MODEL_CASE_DIR)
	$(foreach case,$(MODEL_CASES),$(call model_case_fields,$(subst :, ,$(case))))
	@mkdir -p $(MODEL_OTHER_DIR)
	cp $(TILE_DIR)/6_final.rcx.spef $(MODEL_OTHER_DIR)/$(TILE).rcx.spef
	sha256sum $(TOP_DIR)/6_final.def > $(MODEL_OTHER_DIR)/$(TILE).rcx.spef.source
	! MODEL_SESSION=$(TILE) MODEL_VIEW=netlist MODEL_CORNER=SS MODEL_MODE=func TILE_NETLIST=$(TILE_DIR)/6_final.v \
	  TILE_SPEF=$(MODEL_OTHER_DIR)/$(TILE).rcx.spef MODEL_TSV=$(MODEL_OTHER_DIR)/$(TILE)_netlist_SS_func.tsv \
	  timeout 900 $(LAYOUT) flow/scripts/model_check.tcl > $(MODEL_OTHER_DIR)/session.log 2>&1
	grep -q 'FAIL $(MODEL_OTHER_DIR)/$(TILE).rcx.spef was extracted from another layout than $(TILE_DIR)/6_final.def' \
	  $(MODEL_OTHER_DIR)/session.log
	@echo "model-check-cases: the model check failed where it must, in $(words $(MODEL_CASES)) cases and on parasitics of another layout"
