# The project's own checks of both levels: scan flush, reset from an
# unknown start, flat timing and the level figures

CHECKS_DIR := $(BUILD)/checks
CHECK_CASES := tests/cases/checks

.PHONY: checks scan-tile scan-top fourstate-tile fourstate-top flat-timing flat-timing-recovery level-figures \
        checks-cases boundary-timing boundary-timing-recovery boundary-cases macro-leakage \
        macro-leakage-cases

# Level figures read the flat sessions' reports, so they run last
checks:
	$(MAKE) --no-print-directory -k -j 1 scan-tile scan-top fourstate-tile fourstate-top flat-timing \
	  flat-timing-recovery clock-targets boundary-timing boundary-timing-recovery model-check-closed tile-budgets \
	  macro-leakage grade-targets hold-cells cell-kinds level-figures

# Scan flush of the routed netlists. SCAN_TOP_NETLIST can name an earlier
# stage of the top while it is being laid out.
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v

scan-tile:
	BUILD=$(BUILD) tests/scan/run.sh tile --netlist $(TILE_DIR)/6_final.v

scan-top:
	BUILD=$(BUILD) tests/scan/run.sh top --netlist $(SCAN_TOP_NETLIST) --tile-netlist $(TILE_DIR)/6_final.v

# Reset from an unknown start on the RTL and the synthesized netlists
fourstate-tile:
	BUILD=$(BUILD) tests/fourstate/run.sh tile rtl
	BUILD=$(BUILD) tests/fourstate/run.sh tile netlist

fourstate-top:
	BUILD=$(BUILD) tests/fourstate/run.sh top rtl
	BUILD=$(BUILD) tests/fourstate/run.sh top netlist --tiles rtl
	BUILD=$(BUILD) tests/fourstate/run.sh top netlist --tiles netlist

# Flat timing, one corner and one mode a session: setup at SS, hold at SS
# and FF, on the parasitics that sign-off extracts (STAGE.rcx.spef). With
# the layout tool's own SPEF, a path inside a tile read 10 ps worse flat
# than in the tile's sign-off. FLAT_TOP_STAGE can name an earlier stage of
# the top, whose wires then go without parasitics and the check fails.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_TOP_STAGE ?= 6_final
FLAT_TILE_STAGE ?= 6_final
FLAT_SESSIONS := SS:func SS:shift FF:func FF:shift
FLAT_ENV = TOP_NETLIST=$(TOP_DIR)/$(FLAT_TOP_STAGE).v TOP_SPEF=$(TOP_DIR)/$(FLAT_TOP_STAGE).rcx.spef \
           TILE_NETLIST=$(TILE_DIR)/$(FLAT_TILE_STAGE).v TILE_SPEF=$(TILE_DIR)/$(FLAT_TILE_STAGE).rcx.spef

# Bounds of the flat slack, in ps. The recovered pair must keep 10 ps of
# setup at SS and 5 ps of hold at SS and FF (doc/plan.rst, "Leakage
# recovery"); the closed pair only has to meet timing.
FLAT_SETUP_BOUND ?= 0
FLAT_HOLD_BOUND ?= 0

# flat_session: corner, mode, report and log
define flat_session
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORT=$(3) FLAT_SETUP_BOUND=$(FLAT_SETUP_BOUND) \
  FLAT_HOLD_BOUND=$(FLAT_HOLD_BOUND) $(FLAT_ENV) \
  timeout 1800 $(LAYOUT) flow/scripts/flat_timing.tcl > $(4) 2>&1
endef

# The recovered pair, as the macro is delivered
flat-timing-recovery:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_STAGE=7_recovery FLAT_TILE_STAGE=7_recovery \
	  FLAT_DIR=$(CHECKS_DIR)/flat_timing_recovery FLAT_SETUP_BOUND=10 FLAT_HOLD_BOUND=5

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.txt
	@for session in $(FLAT_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  name=$$(echo $${corner}_$$mode | tr A-Z a-z); \
	  $(call flat_session,$$corner,$$mode,$(FLAT_DIR)/$$name.txt,$(FLAT_DIR)/$$name.log) \
	    || [ -f $(FLAT_DIR)/$$name.txt ] \
	    || echo "FAIL flat timing at $$corner in $$mode mode did not finish, see $(FLAT_DIR)/$$name.log" > $(FLAT_DIR)/$$name.txt; \
	  { cat $(FLAT_DIR)/$$name.txt; echo; } >> $(FLAT_DIR)/report.new; \
	done
	@if grep -q '^FAIL' $(FLAT_DIR)/report.new; then echo "FAIL flat timing" >> $(FLAT_DIR)/report.new; \
	 else echo "PASS flat timing, setup at SS over $(FLAT_SETUP_BOUND) ps and hold at SS and FF over $(FLAT_HOLD_BOUND) ps in both modes" \
	   >> $(FLAT_DIR)/report.new; fi
	@mv $(FLAT_DIR)/report.new $(FLAT_DIR)/report.txt
	@cat $(FLAT_DIR)/report.txt
	@tail -1 $(FLAT_DIR)/report.txt | grep -q '^PASS'

# Figures of both levels' saved databases, with the tiles' registers at
# the top from the flat sessions
FIGURES_TOP_STAGE ?= 6_final

level-figures:
	BUILD=$(BUILD) LAYOUT="$(LAYOUT)" python3 flow/scripts/level_figures.py \
	  --top-stage $(FIGURES_TOP_STAGE) --flat $(FLAT_DIR) --out $(CHECKS_DIR)/figures

# Each check on an input that it must fail
CASES_DIR := $(CHECKS_DIR)/cases

checks-cases:
	@mkdir -p $(CASES_DIR)
	BUILD=$(BUILD) tests/scan/run.sh tile --out $(CASES_DIR)/scan_intact > /dev/null
	python3 tests/scan/cut_chain.py $(TILE_DIR)/6_final.v $(CASES_DIR)/scan_cut/tfu_tile.v --top tfu_tile \
	  --case $(CHECK_CASES)/scan_cut.txt --models $(CHECKS_DIR)/cells/asap7_cells.v
	! BUILD=$(BUILD) tests/scan/run.sh tile --netlist $(CASES_DIR)/scan_cut/tfu_tile.v \
	  --out $(CASES_DIR)/scan_cut/traced > $(CASES_DIR)/scan_cut.log 2>&1
	grep -q "FAIL tfu_tile: scan_out\[1\] ends on the constant 1'b0" $(CASES_DIR)/scan_cut.log
	! BUILD=$(BUILD) tests/scan/run.sh tile --netlist $(CASES_DIR)/scan_cut/tfu_tile.v \
	  --table $(CASES_DIR)/scan_intact/chains_pkg.sv --out $(CASES_DIR)/scan_cut/shifted > $(CASES_DIR)/scan_shift.log 2>&1
	grep -Eq '^scan_out\[1\] +[0-9]+ +[01] +[0-9]+ +[1-9][0-9]* ' $(CASES_DIR)/scan_shift.log
	! BUILD=$(BUILD) tests/fourstate/run.sh tile rtl --replace $(CHECK_CASES)/tfu_out_buffer.sv \
	  --out $(CASES_DIR)/fourstate > $(CASES_DIR)/fourstate.log 2>&1
	grep -q 'ERROR valid unknown after edge R$$' $(CASES_DIR)/fourstate.log
	! FLAT_SDC=$(CHECK_CASES)/flat_short_clock.sdc \
	  $(call flat_session,SS,func,$(CASES_DIR)/flat_timing.txt,$(CASES_DIR)/flat_timing.log)
	grep -q '^FAIL setup slack -' $(CASES_DIR)/flat_timing.txt
	! $(MAKE) --no-print-directory flat-timing FLAT_SETUP_BOUND=100 FLAT_HOLD_BOUND=100 \
	  FLAT_DIR=$(CASES_DIR)/flat_bounds > $(CASES_DIR)/flat_bounds.log 2>&1
	grep -q '^FAIL setup slack .* at SS in func mode, under 100.0 ps' $(CASES_DIR)/flat_bounds/report.txt
	grep -q '^FAIL hold slack .* at FF in shift mode, under 100.0 ps' $(CASES_DIR)/flat_bounds/report.txt
	! BUILD=$(BUILD) LAYOUT="$(LAYOUT)" python3 flow/scripts/level_figures.py --top-stage $(FIGURES_TOP_STAGE) \
	  --flat $(FLAT_DIR) --tile-vt tests/cases/flow_checks/clock_north.def --out $(CASES_DIR)/figures \
	  > $(CASES_DIR)/figures.log 2>&1
	grep -q 'FAIL Vt report on .*SLVT is 66.7% of the cells' $(CASES_DIR)/figures.log
	@echo "checks-cases: every check failed where it must"

# Boundary timing: the tile's worst register-to-register endpoints timed
# alone, then the same paths flat in each of the eight copies, one corner
# and one mode a session. The tile alone times OpenROAD's extraction, as
# sign-off does. BOUNDARY_FLAT_PARASITICS names the extension of both levels'
# parasitics on the flat side (rcx.spef, or spef for the layout tool's own).
BOUNDARY_DIR := $(CHECKS_DIR)/boundary
BOUNDARY_TOP_STAGE ?= 6_final
BOUNDARY_TILE_STAGE ?= 6_final
BOUNDARY_FLAT_PARASITICS ?= rcx.spef
BOUNDARY_TILE_SPEF ?= $(TILE_DIR)/$(BOUNDARY_TILE_STAGE).rcx.spef
BOUNDARY_FLAT_TILE_SPEF = $(TILE_DIR)/$(BOUNDARY_TILE_STAGE).$(BOUNDARY_FLAT_PARASITICS)
BOUNDARY_FLAT_TOP_SPEF = $(TOP_DIR)/$(BOUNDARY_TOP_STAGE).$(BOUNDARY_FLAT_PARASITICS)
BOUNDARY_SESSIONS := SS:func SS:shift FF:func FF:shift
BOUNDARY_COUNT := 100
BOUNDARY_ENV = BOUNDARY_COUNT=$(BOUNDARY_COUNT) TILE_NETLIST=$(TILE_DIR)/$(BOUNDARY_TILE_STAGE).v \
               TOP_NETLIST=$(TOP_DIR)/$(BOUNDARY_TOP_STAGE).v

# boundary_session: side, corner, mode, name, tile parasitics, top parasitics
define boundary_session
BOUNDARY_SIDE=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_MODE=$(3) TILE_SPEF=$(5) TOP_SPEF=$(6) $(BOUNDARY_ENV) \
  BOUNDARY_ENDPOINTS=$(BOUNDARY_DIR)/alone_$(4).tsv BOUNDARY_OUT=$(BOUNDARY_DIR)/$(1)_$(4).tsv \
  timeout 1800 $(LAYOUT) flow/scripts/boundary_timing.tcl > $(BOUNDARY_DIR)/$(1)_$(4).log 2>&1
endef

# The recovered pair, as the macro is delivered
boundary-timing-recovery:
	@$(MAKE) --no-print-directory boundary-timing BOUNDARY_TOP_STAGE=7_recovery BOUNDARY_TILE_STAGE=7_recovery \
	  BOUNDARY_DIR=$(CHECKS_DIR)/boundary_recovery

# A session that fails leaves no list, and the comparison then fails
boundary-timing:
	@mkdir -p $(BOUNDARY_DIR)
	@rm -f $(BOUNDARY_DIR)/*.tsv $(BOUNDARY_DIR)/report.txt
	@for session in $(BOUNDARY_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  name=$$(echo $${corner}_$$mode | tr A-Z a-z); \
	  $(call boundary_session,alone,$$corner,$$mode,$$name,$(BOUNDARY_TILE_SPEF),-) \
	    || echo "alone session at $$corner in $$mode mode failed, see $(BOUNDARY_DIR)/alone_$$name.log"; \
	  $(call boundary_session,flat,$$corner,$$mode,$$name,$(BOUNDARY_FLAT_TILE_SPEF),$(BOUNDARY_FLAT_TOP_SPEF)) \
	    || echo "flat session at $$corner in $$mode mode failed, see $(BOUNDARY_DIR)/flat_$$name.log"; \
	done
	@python3 flow/scripts/boundary_compare.py $(BOUNDARY_DIR) --sessions $(BOUNDARY_SESSIONS) \
	  --count $(BOUNDARY_COUNT) --report $(BOUNDARY_DIR)/report.txt

# The recovered pair with the layout tool's own SPEF on the flat side, as
# flat timing read it in release 1.0, where tile 1 lost 10 ps of setup
checks-cases: boundary-cases model-check-cases macro-leakage-cases tile-budgets-cases abstract-compare-cases \
              cell-kinds-cases recovery-bounds-cases targets-cases hold-cells-cases

boundary-cases:
	@mkdir -p $(CASES_DIR)
	! $(MAKE) --no-print-directory boundary-timing BOUNDARY_TOP_STAGE=7_recovery BOUNDARY_TILE_STAGE=7_recovery \
	  BOUNDARY_FLAT_PARASITICS=spef BOUNDARY_SESSIONS=SS:func BOUNDARY_DIR=$(CASES_DIR)/boundary \
	  > $(CASES_DIR)/boundary.log 2>&1
	grep -q '^FAIL setup at SS in func mode differs by -' $(CASES_DIR)/boundary/report.txt
	@echo "boundary-cases: boundary timing failed where it must"

# Leakage at TT of the macro's own cells, eight recovered tiles and the
# recovered top's own, against release 1.0's, which this script read as
# 92.10 uW on that release's databases. LEAKAGE_BASELINE can name another
# build folder to time beside this one.
#
# The 1.15 GHz grade's bound is its own closed pair's figure, and the
# 1.06 GHz grade's recovered pair stands beside it in the table, unbounded.
MACRO_LEAKAGE_LIMIT_UW := 92.10
LEAKAGE_BASELINE ?=

ifeq ($(GRADE),1060)
macro-leakage:
	LAYOUT="$(LAYOUT)" python3 flow/scripts/macro_leakage.py --build current=$(BUILD) \
	  $(if $(LEAKAGE_BASELINE),--build baseline=$(LEAKAGE_BASELINE)) \
	  --limit-uw $(MACRO_LEAKAGE_LIMIT_UW) --out $(CHECKS_DIR)/leakage
else
macro-leakage:
	LAYOUT="$(LAYOUT)" python3 flow/scripts/macro_leakage.py --build closed=$(BUILD) --stage 6_final \
	  --out $(CHECKS_DIR)/leakage_closed
	limit=$$(awk '$$1 == "closed" && NF >= 5 {print $$5}' $(CHECKS_DIR)/leakage_closed/report.txt); \
	  test -n "$$limit" || { echo "FAIL no closed figure in $(CHECKS_DIR)/leakage_closed/report.txt"; exit 1; }; \
	  LAYOUT="$(LAYOUT)" python3 flow/scripts/macro_leakage.py --build current=$(BUILD) \
	    --build g1060=$(BUILD_ROOT) \
	    --limit-uw $(if $(filter command line,$(origin MACRO_LEAKAGE_LIMIT_UW)),$(MACRO_LEAKAGE_LIMIT_UW),$$limit) \
	    --out $(CHECKS_DIR)/leakage
endif

# Power and leakage of each recovered level against its closed level, from
# the grade's whole sign-off runs, which make signoff runs first. Sign-off's
# own goals bound the 1.15 GHz tile and both 1.06 GHz levels too; the
# 1.15 GHz top's closed figures exist only once its tile's whole run does.
RECOVERY_BOUNDS_CASES := tests/cases/recovery_bounds
RECOVERY_BOUNDS_LEVELS = \
  tile=$(BUILD)/signoff_tile_full/report.json,$(BUILD)/signoff_tile_recovery/report.json \
  top=$(BUILD)/signoff_top_full/report.json,$(BUILD)/signoff_top_recovery/report.json

.PHONY: recovery-bounds recovery-bounds-cases
recovery-bounds:
	python3 flow/scripts/recovery_bounds.py $(addprefix --level ,$(RECOVERY_BOUNDS_LEVELS)) \
	  --out $(CHECKS_DIR)/recovery_bounds/report.txt

# A recovered level whose power rose by 5 uW
recovery-bounds-cases:
	@mkdir -p $(CASES_DIR)
	! python3 flow/scripts/recovery_bounds.py \
	  --level tile=$(RECOVERY_BOUNDS_CASES)/closed.json,$(RECOVERY_BOUNDS_CASES)/recovered_power_up.json \
	  --out $(CASES_DIR)/recovery_bounds/report.txt > $(CASES_DIR)/recovery_bounds.log 2>&1
	grep -q '^FAIL tile power_mw 10.470000 recovered over 10.465000 closed' $(CASES_DIR)/recovery_bounds/report.txt
	! python3 flow/scripts/recovery_bounds.py --level tile=$(RECOVERY_BOUNDS_CASES)/closed.json,missing.json \
	  --out $(CASES_DIR)/recovery_bounds/missing.txt > $(CASES_DIR)/recovery_bounds_missing.log 2>&1
	grep -q '^FAIL recovery bounds: .*missing.json' $(CASES_DIR)/recovery_bounds_missing.log
	@echo "recovery-bounds-cases: the recovery bounds failed where they must"

# The leakage check against a limit under the macro's figure
macro-leakage-cases:
	@mkdir -p $(CASES_DIR)
	! $(MAKE) --no-print-directory macro-leakage MACRO_LEAKAGE_LIMIT_UW=50 CHECKS_DIR=$(CASES_DIR) \
	  > $(CASES_DIR)/leakage.log 2>&1
	grep -q '^FAIL current: macro own cells .* uW, limit 50.00 uW' $(CASES_DIR)/leakage/report.txt
	@echo "macro-leakage-cases: the leakage check failed where it must"
