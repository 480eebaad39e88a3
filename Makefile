# ============================================================================
# Makefile : build, check and hand off Greenling-A2A
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT        := $(abspath .)
BUILD       := $(ROOT)/build
SIGNOFF     ?= signoff

include tools/tools.mk
-include tools/equivalence.mk
-include flow/flow.mk
-include tb/bench.mk
-include murphi/model.mk
-include scripts/checks.mk
-include eco/eco.mk

.DEFAULT_GOAL := all
.PHONY: all handoff ci early lock-bench signoff signoff-slice signoff-top check-floorplan

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
all: handoff

# GDS, abstract, Liberty and SPEF per corner, netlist and SDC of each level
HANDOFF := $(BUILD)/handoff
handoff: views-slice views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/a2a_port_slice $(HANDOFF)/greenling_a2a
	cp $(SLICE_FINAL)/final.gds $(HANDOFF)/a2a_port_slice/a2a_port_slice.gds
	cp $(SLICE_FINAL)/final.v $(HANDOFF)/a2a_port_slice/a2a_port_slice.v
	cp $(SLICE_VIEWS)/a2a_port_slice.lef $(SLICE_VIEWS)/a2a_port_slice_*.lib $(HANDOFF)/a2a_port_slice/
	for corner in $(SLICE_CORNERS); do \
	  cp $(SLICE_VIEWS)/routed_$$corner.spef $(HANDOFF)/a2a_port_slice/a2a_port_slice_$$corner.spef; \
	done
	cp constraints/a2a_port_slice.func.sdc constraints/a2a_port_slice.shift.sdc $(HANDOFF)/a2a_port_slice/
	cp $(TOP_VIEWS)/greenling_a2a.* $(TOP_VIEWS)/greenling_a2a_*.lib $(TOP_VIEWS)/greenling_a2a_*.spef $(HANDOFF)/greenling_a2a/
	ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci_checks

# ----------------------------------------------------------------------------
# Sign-off of every level, slice first
# ----------------------------------------------------------------------------
# Every run goes ahead when one before it fails, and the target fails at the end
signoff: final-slice final-top
	status=0; \
	$(SIGNOFF) run signoff/a2a_port_slice.toml --out $(BUILD)/signoff/a2a_port_slice || status=1; \
	$(SIGNOFF) run signoff/greenling_a2a.toml --out $(BUILD)/signoff/greenling_a2a || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

signoff-slice: final-slice
	$(SIGNOFF) run signoff/a2a_port_slice.toml --out $(BUILD)/signoff/a2a_port_slice

signoff-top: final-top
	$(SIGNOFF) run signoff/greenling_a2a.toml --out $(BUILD)/signoff/greenling_a2a
