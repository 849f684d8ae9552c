# Targets of the next release: the clock plan's arrivals and each grade's
# leakage and threshold voltages

TARGETS_DIR ?= $(CHECKS_DIR)/targets
TARGET_CASES := tests/cases/targets

.PHONY: clock-targets grade-targets grade-targets-signoff targets-cases

# Clock targets
#
# Read from the closed pair's flat sessions, a TT session of the same pair
# run here, and the top layout's balance reports of the tree stage and the
# routed database. The insertion delays are release 1.2's as sign-off read
# them (runs 41 and 45; doc/integration.rst, "Clock"), and the flat
# sessions' figures on the rebuilt release 1.2 databases lie within 0.1 ps
# of them.
CLOCK_TARGETS_DIR = $(TARGETS_DIR)/clock
CLOCK_FLAT_DIR ?= $(CHECKS_DIR)/flat_timing
CLOCK_TREE_BALANCE ?= $(TOP_DIR)/reports/4_cts.balance.rpt
CLOCK_ROUTED_BALANCE ?= $(TOP_DIR)/reports/6_final.balance.rpt

CLOCK_MEAN_AGREEMENT_PS := 5
CLOCK_SKEW_LIMIT_PS := 35
CLOCK_BALANCE_AGREEMENT_PS := 10
CLOCK_INSERTION_TOLERANCE_PS := 5
CLOCK_INSERTION_PS_1060 := 312.5 232.2 187.7
CLOCK_INSERTION_PS_1150 := 319.4 243.1 201.1

# Window of the SRAM clock pins and the registers behind the SRAM clock
# gates, from the mean over the top's own registers at SS (low high, ps).
# The clock plan in doc/plan.rst sets these, and the values below only
# hold the place until it does.
CLOCK_SRAM_WINDOW_PS_1060 ?= -40 -5
CLOCK_SRAM_WINDOW_PS_1150 ?= -40 -5

# clock_targets: flat reports' folder, TT report, tree and routed balance
# reports, grade, report
define clock_targets
python3 flow/scripts/clock_targets.py --flat $(1) --tt $(2) --tree-balance $(3) --routed-balance $(4) \
  --mean-agreement-ps $(CLOCK_MEAN_AGREEMENT_PS) --skew-limit-ps $(CLOCK_SKEW_LIMIT_PS) \
  --sram-window-ps $(CLOCK_SRAM_WINDOW_PS_$(5)) --balance-agreement-ps $(CLOCK_BALANCE_AGREEMENT_PS) \
  --insertion-ps $(CLOCK_INSERTION_PS_$(5)) --insertion-tolerance-ps $(CLOCK_INSERTION_TOLERANCE_PS) --out $(6)
endef

# A TT session that ends on a slack fault still leaves its latency table,
# which is all that is read here. One that leaves no report fails below.
clock-targets:
	@mkdir -p $(CLOCK_TARGETS_DIR)
	@rm -f $(CLOCK_TARGETS_DIR)/tt_func.txt $(CLOCK_TARGETS_DIR)/report.txt
	@$(call flat_session,TT,func,$(CLOCK_TARGETS_DIR)/tt_func.txt,$(CLOCK_TARGETS_DIR)/tt_func.log) \
	  || echo "the TT session failed, see $(CLOCK_TARGETS_DIR)/tt_func.log"
	@$(call clock_targets,$(CLOCK_FLAT_DIR),$(CLOCK_TARGETS_DIR)/tt_func.txt,$(CLOCK_TREE_BALANCE),$(CLOCK_ROUTED_BALANCE),$(GRADE),$(CLOCK_TARGETS_DIR)/report.txt)

# Grade targets
#
# The 1.06 GHz grade keeps release 1.2's leakage of the macro's own cells
# (83.76 uW, doc/integration.rst, "Threshold voltages"; release 1.0's
# 92.10 uW stays in macro-leakage beside it), and the whole recovered macro
# as sign-off reads it keeps the bound of signoff/tfu_recovery.toml, release
# 1.0's 1.054 mW (release 1.2 read 1,048.4 uW in run 41).
TARGET_MACRO_OWN_LEAKAGE_UW_1060 := 83.76
TARGET_MACRO_LEAKAGE_UW_1060 := 1054

# The 1.15 GHz grade's closed top takes at most 10% SLVT (release 1.2:
# 20.7%) and its recovered top's own cells leak at most 50 uW (release 1.2:
# 185.67 uW). The recovered tile keeps release 1.2's 21.75 uW, so the
# macro's own cells come to 8 x 21.75 + 50 = 224 uW (release 1.2: 359.65
# uW). Release 1.2's figures are in doc/integration.rst, "Threshold voltages".
TARGET_TOP_SLVT_CLOSED_PCT_1150 := 10
TARGET_TOP_OWN_LEAKAGE_UW_1150 := 50
TARGET_TILE_OWN_LEAKAGE_UW_1150 := 21.75
TARGET_MACRO_OWN_LEAKAGE_UW_1150 := 224

GRADE_TARGETS_1060 := macro_own_leakage_uw=$(TARGET_MACRO_OWN_LEAKAGE_UW_1060)
GRADE_TARGETS_1150 := top_slvt_closed_pct=$(TARGET_TOP_SLVT_CLOSED_PCT_1150) \
                      top_own_leakage_uw=$(TARGET_TOP_OWN_LEAKAGE_UW_1150) \
                      tile_own_leakage_uw=$(TARGET_TILE_OWN_LEAKAGE_UW_1150) \
                      macro_own_leakage_uw=$(TARGET_MACRO_OWN_LEAKAGE_UW_1150)
GRADE_SIGNOFF_TARGETS_1060 := macro_leakage_uw=$(TARGET_MACRO_LEAKAGE_UW_1060)
GRADE_SIGNOFF_TARGETS_1150 :=

GRADE_LEAKAGE_REPORT ?= $(CHECKS_DIR)/leakage/report.txt
GRADE_SIGNOFF_REPORT ?= $(BUILD)/signoff_top_recovery/report.json
GRADE_VT_REPORT := $(TARGETS_DIR)/grade/$(TOP)_vt.rpt

# The closed top's Vt shares as the views count them, with no limit of
# their own here
grade-targets:
	@mkdir -p $(TARGETS_DIR)/grade
	@rm -f $(GRADE_VT_REPORT) $(TARGETS_DIR)/grade/report.txt
	@$(if $(filter top_slvt_closed_pct=%,$(GRADE_TARGETS_$(GRADE))), \
	  tclsh flow/scripts/vt_report.tcl -limit 1 -macros "$(TILE) fakeregfile_128x64" $(TOP_DIR)/6_final.def \
	    > $(GRADE_VT_REPORT) || echo "the Vt report of $(TOP_DIR)/6_final.def failed")
	@python3 flow/scripts/grade_targets.py --vt $(GRADE_VT_REPORT) --leakage $(GRADE_LEAKAGE_REPORT) \
	  $(addprefix --max ,$(GRADE_TARGETS_$(GRADE))) --out $(TARGETS_DIR)/grade/report.txt

# After the grade's whole sign-off runs, as recovery-bounds
grade-targets-signoff:
	@mkdir -p $(TARGETS_DIR)/grade_signoff
ifeq ($(GRADE_SIGNOFF_TARGETS_$(GRADE)),)
	@echo "grade $(GRADE) has no target on sign-off's figures" | tee $(TARGETS_DIR)/grade_signoff/report.txt
else
	@python3 flow/scripts/grade_targets.py --signoff $(GRADE_SIGNOFF_REPORT) \
	  $(addprefix --max ,$(GRADE_SIGNOFF_TARGETS_$(GRADE))) --out $(TARGETS_DIR)/grade_signoff/report.txt
endif
