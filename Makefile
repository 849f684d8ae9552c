# Build of the texel conversion stage: tile, top level and checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

# Speed grades. The 1.06 GHz grade (1060) is the released macro and builds
# into build/; the 1.15 GHz grade (1150) builds into build/1150/ from its
# own constraints and layout settings, and reads no file of the other.
GRADE ?= 1060
BUILD_ROOT ?= build
ifeq ($(GRADE),1060)
BUILD ?= $(BUILD_ROOT)
CONSTRAINTS := constraints
else ifeq ($(GRADE),1150)
BUILD ?= $(BUILD_ROOT)/1150
CONSTRAINTS := constraints/1150
else
$(error GRADE is 1060 or 1150, not $(GRADE))
endif
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SIGNOFF ?= signoff

export PLATFORM_DIR THREADS CONSTRAINTS

.PHONY: all ci-flow check-cases FORCE
all: tile-place

# Content stamps
#
# A stage depends on a stamp instead of its inputs. The stamp is remade on
# every call but rewritten only when the sha256 of its prerequisites (and of
# the words given) changes, so a stage reruns when what it reads changes and
# never because a checkout or a touch gave a file a new date.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp $@ changed"; fi
endef

FORCE:

# GDS of a routed level: the flow's KLayout merge of the DEF with the cells'
# GDS, then pin shapes onto the drawn metal. The technology file's LEF
# paths count from the DEF's folder, so a copy names them in full.
# Arguments: top cell, DEF, GDS out, and the level's macro LEF and GDS files.
LAYOUT_LIBS_TCL := source flow/common/libraries.tcl; puts [concat [tech_lef] [cell_lefs {LVT RVT SLVT}]]
CELL_GDS_TCL := source flow/common/libraries.tcl; puts [cell_gds {LVT RVT SLVT}]
GDS_INPUTS := flow/scripts/pin_shapes.py flow/common/libraries.tcl

define stream_gds
@mkdir -p $(dir $(3))logs
lefs=$$(echo '$(LAYOUT_LIBS_TCL)' | tclsh) && \
  gds=$$(echo '$(CELL_GDS_TCL)' | tclsh) && \
  sed -e "s|<lef-files>.*</lef-files>|$$(for lef in $$lefs $(4); do printf '<lef-files>%s</lef-files>' $$(realpath $$lef); done)|" \
    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(3).lyt && \
  klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$$gds $(5)" -rd seal_file= \
    -rd out_file=$(3) -rd tech_file=$(3).lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py > $(dir $(3))logs/$(notdir $(3)).log 2>&1 \
  || { tail -20 $(dir $(3))logs/$(notdir $(3)).log; rm -f $(3); exit 1; }
klayout -zz -rd gds=$(3) -rd top=$(1) -r flow/scripts/pin_shapes.py >> $(dir $(3))logs/$(notdir $(3)).log 2>&1
endef

# Parasitics of a saved stage as sign-off extracts them, in OpenROAD,
# since the layout tool's extraction differs from it (flow/scripts/extract.tcl).
# Arguments: environment, stage, log
define extract_stage
$(1) STAGE=$(2) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/extract.tcl > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
endef
EXTRACT_INPUTS := flow/scripts/extract.tcl flow/common/libraries.tcl

include tools/tools.mk
include flow/tile.mk
include flow/top.mk
include flow/recovery.mk
include flow/views.mk
include flow/checks.mk
include flow/models.mk
include flow/budgets.mk
include flow/abstracts.mk
include flow/hold.mk
include flow/targets.mk
include flow/robustness.mk

# Continuous integration
#
# Each step writes PASS or FAIL into build/ci/results; the last step prints
# the count and fails if any step failed.
CI_DIR := $(BUILD)/ci
CI_STEPS := ci-model ci-cases ci-unit ci-lanes ci-bench-top ci-bench-tile ci-mutants ci-flow-tile ci-check-cases \
            ci-top-early ci-flow-tile-1150 ci-top-early-1150 ci-docs

ci-flow: tile-ci

define ci_step
@mkdir -p $(CI_DIR)
@if ( $(1) ) > $(CI_DIR)/$@.log 2>&1; then echo "PASS $@" | tee -a $(CI_DIR)/results; \
 else echo "FAIL $@" | tee -a $(CI_DIR)/results; tail -40 $(CI_DIR)/$@.log; fi
endef

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k $(CI_STEPS) || true
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results || true); \
	 failed=$$(grep -c '^FAIL' $(CI_DIR)/results || true); \
	 missing=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	 failed=$$(( failed + missing )); \
	 echo "ci: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

ci-model:
	$(call ci_step,python3 model/test_model.py && python3 model/gen_cases.py --check)

ci-cases:
	$(call ci_step,python3 model/srgb_coeffs.py --check)

ci-unit:
	$(call ci_step,tests/unit/run.sh && tests/unit/run_top_smoke.sh)

ci-lanes:
	$(call ci_step,tests/lanes/run_one_lane.sh)

ci-bench-top:
	$(call ci_step,$(SIGNOFF) run signoff/tfu.toml -j $(THREADS) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/signoff_tfu)

ci-bench-tile:
	$(call ci_step,$(SIGNOFF) run signoff/tfu_tile.toml -j $(THREADS) --only lock$(comma)design$(comma)bench --out $(CI_DIR)/signoff_tfu_tile)

ci-flow-tile:
	$(call ci_step,$(MAKE) --no-print-directory tile-ci)

ci-check-cases:
	$(call ci_step,$(MAKE) --no-print-directory check-cases)

ci-mutants:
	$(call ci_step,$(MAKE) --no-print-directory mutant-checks)

ci-top-early:
	$(call ci_step,$(MAKE) --no-print-directory top-ci)

# The 1.15 GHz grade, in its own build folder
ci-flow-tile-1150:
	$(call ci_step,$(MAKE) --no-print-directory GRADE=1150 tile-ci)

ci-top-early-1150:
	$(call ci_step,$(MAKE) --no-print-directory GRADE=1150 top-ci)

ci-docs:
	$(call ci_step,python3 flow/scripts/check_rst.py doc runs tools && $(MAKE) --no-print-directory docs-cases)

# The document check on a table that must fail it
.PHONY: docs-cases
docs-cases:
	@mkdir -p $(BUILD)/docs_cases
	! python3 flow/scripts/check_rst.py tests/cases/docs/broken_table.rst > $(BUILD)/docs_cases/broken_table.log 2>&1
	grep -q '^FAIL tests/cases/docs/broken_table.rst:7: ERROR: Malformed table' $(BUILD)/docs_cases/broken_table.log
	@echo "docs-cases: the document check failed where it must"

comma := ,
CI_BENCH_CHECKS := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

# The bound checks and the proof of survivor 27, and each bound check on the
# survivor that it must catch
MUTANTS_DIR := $(BUILD)/mutants

.PHONY: mutant-checks
mutant-checks:
	@mkdir -p $(MUTANTS_DIR)
	tests/mutants/run_bench.sh --binds --out $(MUTANTS_DIR)/bench_binds
	! tests/mutants/run_bench.sh --binds --patch tests/mutants/survivor_95.patch \
	  --out $(MUTANTS_DIR)/survivor_95 > $(MUTANTS_DIR)/survivor_95.log 2>&1
	grep -q 'FAIL test=ready_phase: ERROR at edge 737: .*u_read_check: the pipeline held' $(MUTANTS_DIR)/survivor_95.log
	! tests/mutants/run_bench.sh --binds --patch tests/mutants/survivor_29.patch \
	  --out $(MUTANTS_DIR)/survivor_29 > $(MUTANTS_DIR)/survivor_29.log 2>&1
	grep -q 'run_bench: 0 passed, 12 failed' $(MUTANTS_DIR)/survivor_29.log
	grep -q 'u_gate_check: clock gate enable' $(MUTANTS_DIR)/survivor_29.log
	tests/mutants/prove_survivor_27.sh $(MUTANTS_DIR)/survivor_27
	@echo "mutant-checks: the bound checks pass and catch 95 and 29, and 27 is proved"

# The flow's own checks on inputs that must fail them
CASES := tests/cases/flow_checks
check-cases:
	mkdir -p $(BUILD)/check_cases
	! tclsh flow/scripts/vt_report.tcl $(CASES)/clock_north.def > $(BUILD)/check_cases/vt.log 2>&1
	grep -q 'SLVT is 66.7% of the cells' $(BUILD)/check_cases/vt.log
	! CHECK_DEF=$(CASES)/clock_north.def CHECK_SETTINGS=$(CASES)/high_routing.tcl \
	  CHECK_LIMITS=signoff/tfu_tile.limits.toml \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl > $(BUILD)/check_cases/floorplan.log 2>&1
	grep -q 'FAIL  .*clk on the north edge, not south' $(BUILD)/check_cases/floorplan.log
	grep -q 'FAIL  signal routing up to M7, limit M6' $(BUILD)/check_cases/floorplan.log
	! CHECK_DEF=$(CASES)/clock_north.def CHECK_SETTINGS=$(CASES)/high_routing.tcl \
	  CHECK_LIMITS=signoff/tfu_tile.limits.toml CHECK_PENDING=$(CASES)/pending_floorplan.txt CHECK_NAME=case-tile \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl > $(BUILD)/check_cases/floorplan_pending.log 2>&1
	grep -q 'OPEN  utilization 0.163, target 0.62 within 0.03 (pending row case-tile:utilization)' \
	  $(BUILD)/check_cases/floorplan_pending.log
	grep -q 'FAIL  .*pending_floorplan.txt:3: row case-tile:lanes has no reason' $(BUILD)/check_cases/floorplan_pending.log
	grep -q 'FAIL  pending row case-tile:aspect names no item of this check' $(BUILD)/check_cases/floorplan_pending.log
	! grep -q 'other-tile' $(BUILD)/check_cases/floorplan_pending.log
	! CHECK_DEF=$(CASES)/clock_north.def CHECK_SETTINGS=$(CASES)/utilization_met.tcl \
	  CHECK_LIMITS=signoff/tfu_tile.limits.toml CHECK_PENDING=$(CASES)/pending_floorplan.txt CHECK_NAME=case-tile \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl > $(BUILD)/check_cases/floorplan_met.log 2>&1
	grep -q 'FAIL  utilization 0.163, target 0.16 within 0.03 (pending row case-tile:utilization, but met)' \
	  $(BUILD)/check_cases/floorplan_met.log
	! CHECK_DEF=$(CASES)/top_row_south.def CHECK_SETTINGS=$(CASES)/top_stub.tcl \
	  CHECK_LIMITS=signoff/tfu.limits.toml \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl > $(BUILD)/check_cases/top_floorplan.log 2>&1
	grep -q "FAIL  row .* below the core's north edge" $(BUILD)/check_cases/top_floorplan.log
	grep -q 'FAIL  widest channel of the row 22.86 um, limit 10.0' $(BUILD)/check_cases/top_floorplan.log
	grep -q 'FAIL  widest channel between fakeregfile_128x64 macros 10.216 um over 1 pairs, limit 10.0' $(BUILD)/check_cases/top_floorplan.log
	grep -q "FAIL  2 rows in the row's channels ROW_0 ROW_2" $(BUILD)/check_cases/top_floorplan.log
	grep -q "FAIL  2 fixed cells in the row's channels tap_0" $(BUILD)/check_cases/top_floorplan.log
	grep -q 'FAIL  macro .* in the east half in R0, expected MY' $(BUILD)/check_cases/top_floorplan.log
	grep -q 'FAIL  .*tex_valid on the south edge, not north' $(BUILD)/check_cases/top_floorplan.log
	! python3 flow/scripts/abstract_pins.py --check $(CASES)/pin_keepout.lef $(CASES)/pin_keepout.tsv \
	  > $(BUILD)/check_cases/abstract.log 2>&1
	grep -q 'FAIL  obstruction .* inside the keep-out of pin lane_word\[0\]' $(BUILD)/check_cases/abstract.log
	! python3 flow/scripts/abstract_pins.py $(CASES)/pin_keepout.lef $(CASES)/pin_foreign.tsv \
	  $(BUILD)/check_cases/abstract.lef > $(BUILD)/check_cases/abstract_foreign.log 2>&1
	grep -q 'net7 has metal inside the keep-out of pin lane_word\[0\]' $(BUILD)/check_cases/abstract_foreign.log
	python3 flow/scripts/abstract_pins.py $(CASES)/pin_keepout.lef $(CASES)/pin_bridge.tsv \
	  $(BUILD)/check_cases/abstract_bridge.lef > $(BUILD)/check_cases/abstract_bridge.log 2>&1
	grep -q 'RECT  2.16 0.23 2.184 0.233 ;' $(BUILD)/check_cases/abstract_bridge.lef
	sed -n '/PIN lane_word/,/END lane_word/p' $(BUILD)/check_cases/abstract_bridge.lef | grep -q 'RECT  2.16 0.3 2.184 0.31 ;'
	python3 flow/scripts/abstract_pins.py $(CASES)/pin_keepout.lef $(CASES)/pin_via_foreign.tsv \
	  $(BUILD)/check_cases/abstract_via_foreign.lef > $(BUILD)/check_cases/abstract_via_foreign.log 2>&1
	sed -n '/^  OBS/,/^  END/p' $(BUILD)/check_cases/abstract_via_foreign.lef | grep -q 'RECT  2.064 0.1 2.088 0.15 ;'
	! python3 flow/scripts/abstract_pins.py --check $(CASES)/pin_keepout_top.lef $(CASES)/pin_keepout_top.tsv \
	  > $(BUILD)/check_cases/abstract_top.log 2>&1
	grep -q "FAIL  obstruction \['2.16', '0.12', '2.184', '0.3'\] on M5 inside the keep-out of pin fill_data\[0\]" \
	  $(BUILD)/check_cases/abstract_top.log
	! grep -q "'2.208'" $(BUILD)/check_cases/abstract_top.log
	! python3 flow/scripts/abstract_pins.py $(CASES)/pin_keepout_top.lef $(CASES)/pin_foreign_top.tsv \
	  $(BUILD)/check_cases/abstract_top.lef > $(BUILD)/check_cases/abstract_foreign_top.log 2>&1
	grep -q 'net9 has metal inside the keep-out of pin fill_data\[0\]' $(BUILD)/check_cases/abstract_foreign_top.log
	! grep -q 'net7' $(BUILD)/check_cases/abstract_foreign_top.log
	! $(OPENROAD) -no_init -no_splash -exit $(CASES)/top_pins.tcl > $(BUILD)/check_cases/top_pins.log 2>&1
	grep -q 'closer than two tracks: tex_data\[0\] at 15.036 and tex_data\[1\] at 15.084 on the north edge' \
	  $(BUILD)/check_cases/top_pins.log
	python3 flow/scripts/budget_views.py --lib $(CASES)/budget_view.lib --slacks $(CASES)/budget_view_slacks.tsv \
	  --corner SS --margin 10 --extra 3 --out $(BUILD)/check_cases/budget_view_ss.lib
	grep -q 'values("19");' $(BUILD)/check_cases/budget_view_ss.lib
	grep -q 'values("8,7",' $(BUILD)/check_cases/budget_view_ss.lib
	grep -q 'values("132.381");' $(BUILD)/check_cases/budget_view_ss.lib
	python3 flow/scripts/budget_views.py --lib $(CASES)/budget_view.lib --slacks $(CASES)/budget_view_slacks.tsv \
	  --corner FF --margin 10 --extra 3 --out $(BUILD)/check_cases/budget_view_ff.lib
	grep -q 'values("80");' $(BUILD)/check_cases/budget_view_ff.lib
	! python3 flow/scripts/budget_views.py --lib $(CASES)/budget_view.lib --slacks $(CASES)/budget_view_missing.tsv \
	  --corner SS --margin 10 --extra 3 --out $(BUILD)/check_cases/budget_view_missing.lib \
	  > $(BUILD)/check_cases/budget_view_missing.log 2>&1
	grep -q '1 timed ports have no arc to move' $(BUILD)/check_cases/budget_view_missing.log
	@echo "check-cases: every check failed where it must"

# Sign-off from a clean checkout
#
# Both grades' layouts side by side (each level to GDS with its leakage
# recovery), and once the first grade's is done the sign-off command's
# whole run on each of its four configurations one at a time (each level's
# tile first, since the top's levels check reads the tile's report), then
# the second grade's, while the project's own checks and the hand-off
# views of each grade run beside them at fewer threads;
# then the comparison of the two grades' abstracts. Every step runs even
# after a failure, so that a run shows all that is open, and the target
# fails if any step failed. The layout runs at a pinned thread count,
# since its results repeat exactly only at a fixed count, and SIGNOFF_ARGS
# can add --record or --release to every whole run. signoff-grade does all
# of this for the current GRADE alone.
SIGNOFF_GRADES := 1060 1150
SIGNOFF_DIR := $(BUILD)/signoff_steps
SIGNOFF_THREADS := 8
SIGNOFF_CHECK_THREADS := 4
SIGNOFF_JOBS := 12
SIGNOFF_ARGS ?=
CONFIG_SUFFIX := $(if $(filter 1060,$(GRADE)),,_$(GRADE))
SIGNOFF_RUNS := tfu_tile$(CONFIG_SUFFIX):signoff_tile_full tfu$(CONFIG_SUFFIX):signoff_top_full \
                tfu_tile$(CONFIG_SUFFIX)_recovery:signoff_tile_recovery tfu$(CONFIG_SUFFIX)_recovery:signoff_top_recovery
SIGNOFF_RESULTS := $(BUILD_ROOT)/signoff_results

.PHONY: signoff signoff-grade signoff-layout signoff-runs signoff-checks
signoff:
	@rm -f $(SIGNOFF_RESULTS)
	@mkdir -p $(BUILD_ROOT)
	@$(MAKE) --no-print-directory GRADE=$(lastword $(SIGNOFF_GRADES)) signoff-layout & later=$$!; \
	$(MAKE) --no-print-directory GRADE=$(firstword $(SIGNOFF_GRADES)) signoff-layout; \
	$(MAKE) --no-print-directory GRADE=$(firstword $(SIGNOFF_GRADES)) THREADS=$(SIGNOFF_CHECK_THREADS) signoff-checks & \
	checks=$$!; \
	$(MAKE) --no-print-directory GRADE=$(firstword $(SIGNOFF_GRADES)) signoff-runs; \
	wait $$later || true; \
	$(MAKE) --no-print-directory GRADE=$(lastword $(SIGNOFF_GRADES)) THREADS=$(SIGNOFF_CHECK_THREADS) signoff-checks & \
	$(MAKE) --no-print-directory GRADE=$(lastword $(SIGNOFF_GRADES)) signoff-runs; \
	wait
	@$(MAKE) --no-print-directory abstract-compare || echo "FAIL abstract comparison" >> $(SIGNOFF_RESULTS)
	@$(MAKE) --no-print-directory abstract-compare-release || echo "FAIL abstract comparison with release 1.2" >> $(SIGNOFF_RESULTS)
	@for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-results || echo "FAIL grade $$grade" >> $(SIGNOFF_RESULTS); \
	done
	@touch $(SIGNOFF_RESULTS)
	@cat $(SIGNOFF_RESULTS)
	@test ! -s $(SIGNOFF_RESULTS)

signoff-grade:
	@$(MAKE) --no-print-directory signoff-layout
	@$(MAKE) --no-print-directory signoff-runs
	@$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) signoff-checks
	@$(MAKE) --no-print-directory signoff-results

# The steps, each adding a line to the grade's results when it fails
signoff-layout:
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@echo "grade $(GRADE): layout, sign-off of $(foreach run,$(SIGNOFF_RUNS),$(firstword $(subst :, ,$(run)))), checks, views"
	@$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) tile-gds tile-views top-gds recovery \
	  > $(SIGNOFF_DIR)/layout.log 2>&1 || { tail -20 $(SIGNOFF_DIR)/layout.log; echo "FAIL layout" >> $(SIGNOFF_DIR)/results; }

signoff-runs:
	@for run in $(SIGNOFF_RUNS); do \
	  config=$${run%%:*}; out=$${run##*:}; \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/$$out \
	    | tee $(SIGNOFF_DIR)/$$config.log | tail -3 \
	    || echo "FAIL signoff $$config" >> $(SIGNOFF_DIR)/results; \
	done
	@$(MAKE) --no-print-directory recovery-bounds || echo "FAIL recovery bounds" >> $(SIGNOFF_DIR)/results
	@$(MAKE) --no-print-directory grade-targets-signoff || echo "FAIL grade targets" >> $(SIGNOFF_DIR)/results

signoff-checks:
	@$(MAKE) --no-print-directory checks > $(SIGNOFF_DIR)/checks.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)' $(SIGNOFF_DIR)/checks.log | tail -20; echo "FAIL own checks" >> $(SIGNOFF_DIR)/results; }
	@$(MAKE) --no-print-directory views > $(SIGNOFF_DIR)/views.log 2>&1 \
	  || { tail -20 $(SIGNOFF_DIR)/views.log; echo "FAIL views" >> $(SIGNOFF_DIR)/results; }

signoff-results:
	@touch $(SIGNOFF_DIR)/results
	@sed 's/^/grade $(GRADE): /' $(SIGNOFF_DIR)/results
	@test ! -s $(SIGNOFF_DIR)/results
