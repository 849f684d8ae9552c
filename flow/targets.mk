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
# gates, from the mean over the top's own registers at SS (low high, ps):
# the planned advance, 35 ps at 1.06 GHz and none at 1.15 GHz, and one
# level of the tree either way (doc/plan.rst, "Clock plan")
CLOCK_SRAM_WINDOW_PS_1060 ?= -55 -15
CLOCK_SRAM_WINDOW_PS_1150 ?= -20 20
# The registers behind the SRAM gates are balanced to the top's mean by the
# tree builder, at both grades
CLOCK_GATED_WINDOW_PS ?= -20 20

# clock_targets: folder of the SS and FF reports, TT report, tree and
# routed balance reports, SRAM window, insertion delays, report, gated
# window and further options
#
# A target that stays open after the attempts that the plan records has a
# row clock-targets-GRADE:ITEM in signoff/pending, with its figure and what
# limits it; the check then reports it OPEN, and fails on a row whose
# target is met (flow/scripts/clock_targets.py). The name is the project's
# own, since the sign-off command takes a row that names one of its
# configurations for one of its own checks.
CLOCK_PENDING_NAME = clock-targets-$(GRADE)
define clock_targets
python3 flow/scripts/clock_targets.py --flat $(1) --tt $(2) --tree-balance $(3) --routed-balance $(4) \
  --mean-agreement-ps $(CLOCK_MEAN_AGREEMENT_PS) --skew-limit-ps $(CLOCK_SKEW_LIMIT_PS) \
  --sram-window-ps $(5) $(if $(8),--gated-window-ps $(8)) --balance-agreement-ps $(CLOCK_BALANCE_AGREEMENT_PS) \
  --insertion-ps $(6) --insertion-tolerance-ps $(CLOCK_INSERTION_TOLERANCE_PS) --out $(7) $(9)
endef

# A TT session that ends on a slack fault still leaves its latency table,
# which is all that is read here. One that leaves no report fails below.
clock-targets:
	@mkdir -p $(CLOCK_TARGETS_DIR)
	@rm -f $(CLOCK_TARGETS_DIR)/tt_func.txt $(CLOCK_TARGETS_DIR)/report.txt
	@$(call flat_session,TT,func,$(CLOCK_TARGETS_DIR)/tt_func.txt,$(CLOCK_TARGETS_DIR)/tt_func.log) \
	  || echo "the TT session failed, see $(CLOCK_TARGETS_DIR)/tt_func.log"
	@$(call clock_targets,$(CLOCK_FLAT_DIR),$(CLOCK_TARGETS_DIR)/tt_func.txt,$(CLOCK_TREE_BALANCE),\
	  $(CLOCK_ROUTED_BALANCE),$(CLOCK_SRAM_WINDOW_PS_$(GRADE)),$(CLOCK_INSERTION_PS_$(GRADE)),$(CLOCK_TARGETS_DIR)/report.txt,\
	  $(CLOCK_GATED_WINDOW_PS),--pending signoff/pending --name $(CLOCK_PENDING_NAME))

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

# Each target on an input that must fail it
#
# Release 1.2's own reports of both grades (tests/cases/targets/release_1_2_*)
# fail most targets. Hand-made inputs fail the rest: a clock that meets every
# clock target but the insertion at TT, leakage reports over the 1.06 GHz
# macro's and the 1.15 GHz tile's bounds, and sign-off's figures of run 41
# with the whole macro's leakage raised from 1.0484 to 1.0612 mW. Pending
# rows (tests/cases/targets/pending) turn the late TT insertion OPEN, and
# fail where the row's target is met, has no reason or names no target. The cases
# hold the SRAM window at -40 to -5 ps, whatever the plan sets, so that
# release 1.2's arrivals stay outside it.
TARGETS_CASES_DIR = $(CASES_DIR)/targets
TARGETS_CASES_WINDOW_PS := -40 -5

# targets_case_release: grade
define targets_case_release
$(call clock_targets,$(TARGET_CASES)/release_1_2_$(1),$(TARGET_CASES)/release_1_2_$(1)/tt_func.txt,\
  $(TARGET_CASES)/release_1_2_$(1)/4_cts.balance.rpt,$(TARGET_CASES)/release_1_2_$(1)/6_final.balance.rpt,\
  $(TARGETS_CASES_WINDOW_PS),$(CLOCK_INSERTION_PS_$(1)),$(TARGETS_CASES_DIR)/clock_$(1).txt)
endef

# targets_case_met: TT report, report, further options
define targets_case_met
$(call clock_targets,$(TARGET_CASES)/clock_met,$(TARGET_CASES)/clock_met/$(1),$(TARGET_CASES)/clock_met/4_cts.balance.rpt,\
  $(TARGET_CASES)/clock_met/6_final.balance.rpt,$(TARGETS_CASES_WINDOW_PS),$(CLOCK_INSERTION_PS_1060),$(2),,$(3))
endef

targets-cases:
	@mkdir -p $(TARGETS_CASES_DIR)
	! $(call targets_case_release,1060) > $(TARGETS_CASES_DIR)/clock_1060.log 2>&1
	grep -q "^mean of all registers against the top's own, SS  *+21.7  *within 5.0  FAIL" $(TARGETS_CASES_DIR)/clock_1060.txt
	grep -q '^skew of the registers off the SRAM gates, SS  *44.3  *at most 35.0  FAIL' $(TARGETS_CASES_DIR)/clock_1060.txt
	grep -q '^SRAM clock pins against .* -1.7 to +27.5  *-40.0 to -5.0  FAIL' $(TARGETS_CASES_DIR)/clock_1060.txt
	grep -q '^registers on the SRAM gates against .* -3.3 to +11.9  *-40.0 to -5.0  FAIL' $(TARGETS_CASES_DIR)/clock_1060.txt
	grep -q '^routed against tree mean, tfu_tile clk, SS  *+11.5  *within 10.0  FAIL' $(TARGETS_CASES_DIR)/clock_1060.txt
	grep -q '^FAIL clock targets: 7 of 16 failed' $(TARGETS_CASES_DIR)/clock_1060.txt
	! $(call targets_case_release,1150) > $(TARGETS_CASES_DIR)/clock_1150.log 2>&1
	grep -q "^mean of all registers against the top's own, FF  *-5.7  *within 5.0  FAIL" $(TARGETS_CASES_DIR)/clock_1150.txt
	grep -q '^skew of the registers off the SRAM gates, SS  *55.3  *at most 35.0  FAIL' $(TARGETS_CASES_DIR)/clock_1150.txt
	grep -q '^routed against tree mean, registers, FF  *+12.7  *within 10.0  FAIL' $(TARGETS_CASES_DIR)/clock_1150.txt
	grep -q '^FAIL clock targets: 6 of 16 failed' $(TARGETS_CASES_DIR)/clock_1150.txt
	$(call targets_case_met,tt_func.txt,$(TARGETS_CASES_DIR)/clock_met.txt) > $(TARGETS_CASES_DIR)/clock_met.log 2>&1
	grep -q '^PASS clock targets: 16 of 16 met' $(TARGETS_CASES_DIR)/clock_met.txt
	! $(call targets_case_met,tt_late.txt,$(TARGETS_CASES_DIR)/clock_tt_late.txt) > $(TARGETS_CASES_DIR)/clock_tt_late.log 2>&1
	grep -q '^insertion at TT against 232.2 ps  *238.0 (+5.8)  *within 5.0  FAIL' $(TARGETS_CASES_DIR)/clock_tt_late.txt
	grep -q '^FAIL clock targets: 1 of 16 failed' $(TARGETS_CASES_DIR)/clock_tt_late.txt
	$(call targets_case_met,tt_late.txt,$(TARGETS_CASES_DIR)/clock_tt_open.txt,--pending $(TARGET_CASES)/pending/tt_late --name clock-targets-1060) \
	  > $(TARGETS_CASES_DIR)/clock_tt_open.log 2>&1
	grep -q '^insertion at TT against 232.2 ps  *238.0 (+5.8)  *within 5.0  OPEN' $(TARGETS_CASES_DIR)/clock_tt_open.txt
	grep -q '^OPEN clock targets: 15 of 16 met, 1 open on the pending list' $(TARGETS_CASES_DIR)/clock_tt_open.txt
	! $(call targets_case_met,tt_func.txt,$(TARGETS_CASES_DIR)/clock_met_pending.txt,--pending $(TARGET_CASES)/pending/tt_late --name clock-targets-1060) \
	  > $(TARGETS_CASES_DIR)/clock_met_pending.log 2>&1
	grep -q '^insertion at TT .*FAIL (pending row, but met)' $(TARGETS_CASES_DIR)/clock_met_pending.txt
	! $(call targets_case_met,tt_late.txt,$(TARGETS_CASES_DIR)/clock_no_reason.txt,--pending $(TARGET_CASES)/pending/no_reason --name clock-targets-1060) \
	  > $(TARGETS_CASES_DIR)/clock_no_reason.log 2>&1
	grep -q '^FAIL clock targets: .*row clock-targets-1060:insertion_tt has no reason' $(TARGETS_CASES_DIR)/clock_no_reason.txt
	! $(call targets_case_met,tt_late.txt,$(TARGETS_CASES_DIR)/clock_unknown.txt,--pending $(TARGET_CASES)/pending/unknown --name clock-targets-1060) \
	  > $(TARGETS_CASES_DIR)/clock_unknown.log 2>&1
	grep -q '^FAIL pending row clock-targets-1060:insertion_xx names no clock target' $(TARGETS_CASES_DIR)/clock_unknown.txt
	! $(call clock_targets,$(TARGETS_CASES_DIR)/no_such_folder,$(TARGET_CASES)/clock_met/tt_func.txt,\
	  $(CLOCK_TREE_BALANCE),$(CLOCK_ROUTED_BALANCE),$(TARGETS_CASES_WINDOW_PS),$(CLOCK_INSERTION_PS_$(GRADE)),\
	  $(TARGETS_CASES_DIR)/clock_missing.txt) > $(TARGETS_CASES_DIR)/clock_missing.log 2>&1
	grep -q '^FAIL clock targets: cannot read .*no_such_folder/ss_func.txt' $(TARGETS_CASES_DIR)/clock_missing.txt
	! FLAT_SRAM_GATES=u_write_gate $(call flat_session,SS,func,$(TARGETS_CASES_DIR)/flat_write_gates.txt,\
	  $(TARGETS_CASES_DIR)/flat_write_gates.log)
	grep -q '^FAIL no register is clocked through the SRAM clock gates (u_write_gate)' $(TARGETS_CASES_DIR)/flat_write_gates.txt
	! python3 flow/scripts/grade_targets.py --vt $(TARGET_CASES)/release_1_2_1150/tfu_vt.rpt \
	  --leakage $(TARGET_CASES)/release_1_2_1150/leakage.txt $(addprefix --max ,$(GRADE_TARGETS_1150)) \
	  --out $(TARGETS_CASES_DIR)/grade_1150.txt > $(TARGETS_CASES_DIR)/grade_1150.log 2>&1
	grep -q "^SLVT share of the closed top's own .* 20.70  *10.00  FAIL" $(TARGETS_CASES_DIR)/grade_1150.txt
	grep -q "^leakage at TT of the recovered top's own cells, uW  *185.67  *50.00  FAIL" $(TARGETS_CASES_DIR)/grade_1150.txt
	grep -q "^leakage at TT of the macro's own cells, uW  *359.65  *224.00  FAIL" $(TARGETS_CASES_DIR)/grade_1150.txt
	! python3 flow/scripts/grade_targets.py --leakage $(TARGET_CASES)/leakage_1150_tile_over.txt \
	  $(addprefix --max ,$(filter-out top_slvt_closed_pct=%,$(GRADE_TARGETS_1150))) \
	  --out $(TARGETS_CASES_DIR)/grade_1150_tile.txt > $(TARGETS_CASES_DIR)/grade_1150_tile.log 2>&1
	grep -q "^leakage at TT of the recovered tile's own cells, uW  *21.80  *21.75  FAIL" $(TARGETS_CASES_DIR)/grade_1150_tile.txt
	grep -q '^FAIL grade targets: 1 of 3 failed' $(TARGETS_CASES_DIR)/grade_1150_tile.txt
	python3 flow/scripts/grade_targets.py --leakage $(TARGET_CASES)/release_1_2_1060/leakage.txt \
	  $(addprefix --max ,$(GRADE_TARGETS_1060)) --out $(TARGETS_CASES_DIR)/grade_1060.txt > $(TARGETS_CASES_DIR)/grade_1060.log 2>&1
	! python3 flow/scripts/grade_targets.py --leakage $(TARGET_CASES)/leakage_1060_over.txt \
	  $(addprefix --max ,$(GRADE_TARGETS_1060)) --out $(TARGETS_CASES_DIR)/grade_1060_over.txt \
	  > $(TARGETS_CASES_DIR)/grade_1060_over.log 2>&1
	grep -q "^leakage at TT of the macro's own cells, uW  *83.85  *83.76  FAIL" $(TARGETS_CASES_DIR)/grade_1060_over.txt
	! python3 flow/scripts/grade_targets.py --leakage $(TARGETS_CASES_DIR)/no_such_report.txt \
	  $(addprefix --max ,$(GRADE_TARGETS_1060)) --out $(TARGETS_CASES_DIR)/grade_missing.txt \
	  > $(TARGETS_CASES_DIR)/grade_missing.log 2>&1
	grep -q '^FAIL grade targets: cannot read .*no_such_report.txt' $(TARGETS_CASES_DIR)/grade_missing.txt
	python3 flow/scripts/grade_targets.py --signoff $(TARGET_CASES)/signoff_top_recovery.json \
	  $(addprefix --max ,$(GRADE_SIGNOFF_TARGETS_1060)) --out $(TARGETS_CASES_DIR)/signoff_1060.txt \
	  > $(TARGETS_CASES_DIR)/signoff_1060.log 2>&1
	grep -q '^leakage at TT of the whole recovered macro, sign-off, uW  *1048.40  *1054.00  PASS' $(TARGETS_CASES_DIR)/signoff_1060.txt
	! python3 flow/scripts/grade_targets.py --signoff $(TARGET_CASES)/signoff_top_recovery_over.json \
	  $(addprefix --max ,$(GRADE_SIGNOFF_TARGETS_1060)) --out $(TARGETS_CASES_DIR)/signoff_1060_over.txt \
	  > $(TARGETS_CASES_DIR)/signoff_1060_over.log 2>&1
	grep -q '^leakage at TT of the whole recovered macro, sign-off, uW  *1061.20  *1054.00  FAIL' \
	  $(TARGETS_CASES_DIR)/signoff_1060_over.txt
	! python3 flow/scripts/grade_targets.py --signoff $(TARGETS_CASES_DIR)/no_such_report.json \
	  $(addprefix --max ,$(GRADE_SIGNOFF_TARGETS_1060)) --out $(TARGETS_CASES_DIR)/signoff_missing.txt \
	  > $(TARGETS_CASES_DIR)/signoff_missing.log 2>&1
	grep -q '^FAIL grade targets: cannot read .*no_such_report.json' $(TARGETS_CASES_DIR)/signoff_missing.txt
	@echo "targets-cases: every target failed where it must"
