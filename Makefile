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

.PHONY: all ci-flow clean-tile clean-top FORCE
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
