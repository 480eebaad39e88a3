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

# GDS, abstract, Liberty and SPEF per corner, netlist and SDC of the slice
# and of each revision of the top. The late revision's folder also holds
# its ECO scripts and constraint patches; each revision's folder holds the
# reports of its equivalence proofs.
HANDOFF := $(BUILD)/handoff

# $(call handoff_top,VIEWS,FOLDER)
handoff_top = cp $(1)/greenling_a2a.gds $(1)/greenling_a2a.lef $(1)/greenling_a2a.v \
    $(1)/greenling_a2a_*.lib $(1)/greenling_a2a_*.spef $(1)/greenling_a2a.*.sdc $(2)/

# $(call handoff_proof,NAME,FOLDER)
handoff_proof = mkdir -p $(2)/equivalence/$(1) && \
  for file in $(HANDOFF_EQ_FILES); do cp $(EQ_BUILD)/$(1)/$$file $(2)/equivalence/$(1)/ || exit 1; done

handoff: views-slice views-top views-late
	$(MAKE) --no-print-directory eq-top eq-late-base eq-late-rtl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/a2a_port_slice $(HANDOFF)/greenling_a2a $(HANDOFF)/greenling_a2a_late/eco
	cp $(SLICE_FINAL)/final.gds $(HANDOFF)/a2a_port_slice/a2a_port_slice.gds
	cp $(SLICE_FINAL)/final.v $(HANDOFF)/a2a_port_slice/a2a_port_slice.v
	cp $(SLICE_VIEWS)/a2a_port_slice.lef $(SLICE_VIEWS)/a2a_port_slice_*.lib $(HANDOFF)/a2a_port_slice/
	for corner in $(SLICE_CORNERS); do \
	  cp $(SLICE_VIEWS)/routed_$$corner.spef $(HANDOFF)/a2a_port_slice/a2a_port_slice_$$corner.spef; \
	done
	cp constraints/a2a_port_slice.func.sdc constraints/a2a_port_slice.shift.sdc $(HANDOFF)/a2a_port_slice/
	$(call handoff_top,$(TOP_VIEWS),$(HANDOFF)/greenling_a2a)
	$(call handoff_proof,top,$(HANDOFF)/greenling_a2a)
	$(call handoff_top,$(LATE_VIEWS),$(HANDOFF)/greenling_a2a_late)
	cp eco/*.tcl eco/*.patch eco/eco.mk $(HANDOFF)/greenling_a2a_late/eco/
	$(call handoff_proof,late_base,$(HANDOFF)/greenling_a2a_late)
	$(call handoff_proof,late_rtl,$(HANDOFF)/greenling_a2a_late)
	ls -lR $(HANDOFF)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci_checks

# ----------------------------------------------------------------------------
# Sign-off of every level, slice first
# ----------------------------------------------------------------------------
# Every run goes ahead when one before it fails, and the target fails at the
# end. The slice's run goes beside the top's layout, which needs only the
# slice's views; the two revisions of the top are judged one after the other,
# since a top run takes most of the machine's memory.
SIGNOFF_SLICE_CORES ?= 6
SIGNOFF_TOP_CORES   ?= 12
signoff: views-slice
	mkdir -p $(BUILD)/signoff
	status=0; \
	( $(SIGNOFF) run signoff/a2a_port_slice.toml -j $(SIGNOFF_SLICE_CORES) \
	    --out $(BUILD)/signoff/a2a_port_slice > $(BUILD)/signoff/a2a_port_slice.log 2>&1 ) & slice_run=$$!; \
	$(MAKE) --no-print-directory views-top views-late || status=1; \
	$(SIGNOFF) run signoff/greenling_a2a.toml -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff/greenling_a2a || status=1; \
	$(SIGNOFF) run signoff/greenling_a2a_late.toml -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff/greenling_a2a_late || status=1; \
	wait $$slice_run || status=1; \
	tail -3 $(BUILD)/signoff/a2a_port_slice.log; \
	$(MAKE) --no-print-directory checks check-late-budgets flat-timing-late check-targets-late || status=1; \
	exit $$status

signoff-slice: final-slice
	$(SIGNOFF) run signoff/a2a_port_slice.toml --out $(BUILD)/signoff/a2a_port_slice

signoff-top: final-top
	$(SIGNOFF) run signoff/greenling_a2a.toml --out $(BUILD)/signoff/greenling_a2a
