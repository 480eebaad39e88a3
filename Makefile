# ============================================================================
# Makefile : build, check and hand off Greenling-A2A
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT        := $(abspath .)
BUILD       := $(ROOT)/build
SIGNOFF     ?= signoff

include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include murphi/model.mk
-include scripts/checks.mk

.DEFAULT_GOAL := all
.PHONY: all ci early lock-bench signoff signoff-slice signoff-top check-floorplan

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
all: handoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci_checks

# ----------------------------------------------------------------------------
# Sign-off of every level, slice first
# ----------------------------------------------------------------------------
signoff: signoff-slice signoff-top

signoff-slice: final-slice
	$(SIGNOFF) run signoff/a2a_port_slice.toml --out $(BUILD)/signoff/a2a_port_slice

signoff-top: final-top
	$(SIGNOFF) run signoff/greenling_a2a.toml --out $(BUILD)/signoff/greenling_a2a
