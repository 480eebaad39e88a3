# ============================================================================
# checks.mk : scan, reset, flat timing and target checks
# ============================================================================

CHECKS_DIR ?= $(BUILD)/checks
SIGNOFF_DIR ?= $(BUILD)/signoff

# The latest layout database that a level's flow has written
LAYOUT_STAGES := 3_3_place_gp 3_place 4_cts 5_route 6_final
latest_db = $(lastword $(wildcard $(addprefix $(1)/,$(addsuffix .odb,$(LAYOUT_STAGES)))))

SLICE_DB := $(call latest_db,$(SLICE_RESULTS))
TOP_DB   := $(call latest_db,$(TOP_RESULTS))

.PHONY: checks scan-shift scan-shift-slice scan-shift-top xprop-after-reset flat-timing slice-input-margin check-targets

checks: scan-shift xprop-after-reset flat-timing slice-input-margin check-targets

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	env LAYOUT_RUN='$(LAYOUT_RUN)' PLATFORM_DIR=$(PLATFORM_DIR) SCAN_CHAINS=$(SLICE_SCAN_CHAINS) \
	  $(ROOT)/scripts/scan_shift '$(or $(SLICE_DB),no slice layout)' $(CHECKS_DIR)/scan_shift/a2a_port_slice

scan-shift-top:
	env LAYOUT_RUN='$(LAYOUT_RUN)' PLATFORM_DIR=$(PLATFORM_DIR) SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
	  $(ROOT)/scripts/scan_shift '$(or $(TOP_DB),no top layout)' $(CHECKS_DIR)/scan_shift/greenling_a2a

# ----------------------------------------------------------------------------
# Four-state run through the resets
# ----------------------------------------------------------------------------
# tools/tools.mk gives the simulator's command as $(call simulate,FILE_LIST,TOP)
XPROP_DIR := $(CHECKS_DIR)/xprop_after_reset

xprop-after-reset:
	@test -n '$(call simulate,files.f,top)' || \
	  { echo "XPROP FAIL: tools/tools.mk defines no simulate command"; exit 1; }
	env PLATFORM_DIR=$(PLATFORM_DIR) SOURCE_ROOT=$(SOURCE_ROOT) \
	  $(ROOT)/scripts/xprop_after_reset $(XPROP_DIR) -- \
	  $(call simulate,$(XPROP_DIR)/files.f,xprop_after_reset_tb)

# ----------------------------------------------------------------------------
# Flat timing of the top with eight slices
# ----------------------------------------------------------------------------
# A level that has been routed brings its extracted SPEF; a placed one gets
# estimated parasitics.
# The base revision by default; flat-timing-late gives the late revision's
# database, parasitics and constraints in a folder of their own.
FLAT_DIR     ?= $(CHECKS_DIR)/flat_timing
FLAT_TOP_DB  ?= $(TOP_DB)
FLAT_TOP_SPEF ?= $(TOP_VIEWS)/greenling_a2a_SS.spef
FLAT_SDC_DIR ?= $(ROOT)/constraints
FLAT_CORNERS := SS FF
FLAT_MODES   := func shift
clock_tree    = $(if $(filter 4_cts 5_route 6_final,$(basename $(notdir $(1)))),1,0)
# A routed level's parasitics are those of its views, extracted as sign-off
# extracts; the flow's own 6_final.spef comes from the router's extractor.
level_spef    = $(if $(filter 6_final,$(basename $(notdir $(1)))),$(2))

flat-timing:
	@test -n '$(SLICE_DB)' -a -n '$(FLAT_TOP_DB)' || { echo "FLAT FAIL: a level has no layout"; exit 1; }
	@test -f '$(FLAT_TOP_DB)' || { echo "FLAT FAIL: no top database $(FLAT_TOP_DB)"; exit 1; }
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.v $(FLAT_DIR)/*.spef $(FLAT_DIR)/*.log
	env ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CORNER_NAME=SS OUT_DIR=$(FLAT_DIR) \
	    LEVEL_DB=$(SLICE_DB) LEVEL_SPEF='$(call level_spef,$(SLICE_DB),$(SLICE_VIEWS)/routed_SS.spef)' \
	  $(LAYOUT_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/a2a_port_slice.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/a2a_port_slice.log; exit 1; }
	env ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CORNER_NAME=SS OUT_DIR=$(FLAT_DIR) \
	    LEVEL_DB=$(FLAT_TOP_DB) LEVEL_SPEF='$(call level_spef,$(FLAT_TOP_DB),$(FLAT_TOP_SPEF))' \
	  $(LAYOUT_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/greenling_a2a.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/greenling_a2a.log; exit 1; }
	grep -h 'parasitics estimated\|extracted parasitics' $(FLAT_DIR)/a2a_port_slice.log $(FLAT_DIR)/greenling_a2a.log
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    env ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CORNER_NAME=$$corner MODE=$$mode \
	        CLOCK_TREE=$(call clock_tree,$(FLAT_TOP_DB)) OUT_DIR=$(FLAT_DIR) SDC_DIR=$(FLAT_SDC_DIR) \
	      $(LAYOUT_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^FLAT ' $(FLAT_DIR)/$${mode}_$$corner.log \
	      || { echo "FLAT FAIL: $$mode at $$corner ended without a verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status


# ----------------------------------------------------------------------------
# Slice input hold: the slice's own budget against flat timing
# ----------------------------------------------------------------------------
# Every register behind a partition input is timed for hold on the slice's
# own constraints and again flat, in all eight slices, on the netlists and
# parasitics that flat-timing wrote. The slice's check must not be the
# more optimistic one.
MARGIN_CORNERS := SS FF
slice-input-margin:
	@test -f $(FLAT_DIR)/greenling_a2a.v || { echo "MARGIN FAIL: run flat-timing first"; exit 1; }
	@test $(FLAT_DIR)/greenling_a2a.v -nt '$(FLAT_TOP_DB)' -a $(FLAT_DIR)/a2a_port_slice.v -nt '$(SLICE_DB)' \
	  || { echo "MARGIN FAIL: flat-timing's netlists are older than the layouts; run flat-timing again"; exit 1; }
	@status=0; \
	for corner in $(MARGIN_CORNERS); do \
	  env ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CORNER_NAME=$$corner FLAT_DIR=$(FLAT_DIR) \
	      LEVEL=slice SLICE_DB=$(SLICE_DB) \
	    $(LAYOUT_RUN) $(ROOT)/scripts/slice_input_margin.tcl > $(FLAT_DIR)/margin_slice_$$corner.log 2>&1 \
	    || { tail -5 $(FLAT_DIR)/margin_slice_$$corner.log; status=1; continue; }; \
	  env ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CORNER_NAME=$$corner FLAT_DIR=$(FLAT_DIR) LEVEL=flat \
	      SDC_DIR=$(FLAT_SDC_DIR) \
	    $(LAYOUT_RUN) $(ROOT)/scripts/slice_input_margin.tcl > $(FLAT_DIR)/margin_flat_$$corner.log 2>&1 || status=1; \
	  grep -E '^MARGIN' $(FLAT_DIR)/margin_flat_$$corner.log \
	    || { echo "MARGIN FAIL: $$corner ended without a verdict"; status=1; }; \
	done; \
	exit $$status
# ----------------------------------------------------------------------------
# Targets the sign-off command does not measure
# ----------------------------------------------------------------------------
# The base revision by default; check-targets-late gives the late
# revision's database and sign-off report.
TARGETS_DIR        ?= $(CHECKS_DIR)/check_targets
TARGETS_TOP_DB     ?= $(TOP_DB)
TARGETS_TOP_REPORT ?= $(SIGNOFF_DIR)/greenling_a2a/report.json
check-targets:
	env LAYOUT_RUN='$(LAYOUT_RUN)' OUT_DIR=$(TARGETS_DIR) \
	    SLICE_DB='$(SLICE_DB)' TOP_DB='$(TARGETS_TOP_DB)' \
	    SLICE_REPORT=$(SIGNOFF_DIR)/a2a_port_slice/report.json \
	    TOP_REPORT=$(TARGETS_TOP_REPORT) \
	  $(ROOT)/scripts/check_targets
