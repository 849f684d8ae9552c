# Build of the texel conversion stage: tile, top level and checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SIGNOFF ?= signoff

export PLATFORM_DIR THREADS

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

include tools/tools.mk
include flow/tile.mk
include flow/top.mk

# Continuous integration
ci-flow: tile-ci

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
	@echo "check-cases: every check failed where it must"
