# ============================================================================
# eco.mk : late revision of the top, by ECO on the routed base
# ============================================================================

.PHONY: constraints-late late-pins late-repair eco-late final-late views-late \
        signoff-late check-late-budgets flat-timing-late check-targets-late

LATE_BUILD   := $(BUILD)/greenling_a2a_late
LATE_SDC_DIR := $(LATE_BUILD)/constraints
LATE_SDC     := $(LATE_SDC_DIR)/greenling_a2a.flow.sdc
LATE_ECO     := $(LATE_BUILD)/eco
LATE_RESULTS := $(LATE_BUILD)/orfs/results/asap7/greenling_a2a/base
LATE_FINAL   := $(LATE_BUILD)/final
LATE_VIEWS   := $(LATE_BUILD)/views
LATE_SCRIPT   = $(addprefix $(ROOT)/eco/,$(1))

# The base top is built first. LATE_BASE_STAGE= takes the base's final
# database as it stands, without asking its stages.
LATE_BASE_STAGE ?= final-top

# ----------------------------------------------------------------------------
# Constraints of each mode, patched copies of the base's
# ----------------------------------------------------------------------------
LATE_SDC_MODES := $(TOP_MODES) flow
LATE_SDC_INPUTS := $(foreach mode,$(LATE_SDC_MODES),\
  $(SOURCE_ROOT)/constraints/greenling_a2a.$(mode).sdc $(ROOT)/eco/greenling_a2a.$(mode).sdc.patch)

constraints-late:
	$(call stage,constraints-late,$(LATE_SDC_INPUTS), \
	  mkdir -p $(LATE_SDC_DIR) && \
	  for mode in $(LATE_SDC_MODES); do \
	    rm -f $(LATE_SDC_DIR)/greenling_a2a.$$mode.sdc && \
	    patch -s -F 0 -o $(LATE_SDC_DIR)/greenling_a2a.$$mode.sdc \
	      $(SOURCE_ROOT)/constraints/greenling_a2a.$$mode.sdc $(ROOT)/eco/greenling_a2a.$$mode.sdc.patch && \
	    chmod a+r $(LATE_SDC_DIR)/greenling_a2a.$$mode.sdc \
	    || exit 1; \
	  done)

# ----------------------------------------------------------------------------
# W pins on the east edge, port cells beside them, nets rerouted
# ----------------------------------------------------------------------------
# Pins stand on the horizontal layers that the west edge uses, 1 um in from
# either end of the strip's part of the east edge
LATE_PIN_LAYERS := M4 M6
LATE_EDGE_MARGIN := 1.0

late-pins: constraints-late $(LATE_BASE_STAGE)
	$(call stage,late-pins,$(TOP_FINAL)/final.odb $(call LATE_SCRIPT,late_pins.tcl) \
	    $(call TOP_BACK_SCRIPT,top_fastroute.tcl), \
	  mkdir -p $(LATE_ECO) && \
	  cp $(TOP_FINAL)/final.odb $(LATE_ECO)/0_base.odb && \
	  env DESIGN_DB=$(LATE_ECO)/0_base.odb OUT_DB=$(LATE_ECO)/1_pins.odb REPORT_DIR=$(LATE_ECO)/reports \
	      FLOW_SCRIPTS=$(ROOT)/flow/scripts PIN_LAYERS='$(LATE_PIN_LAYERS)' EDGE_MARGIN=$(LATE_EDGE_MARGIN) \
	      NUM_CORES=$(LAYOUT_CORES) \
	  $(LAYOUT_RUN) $(ROOT)/eco/late_pins.tcl > $(LATE_BUILD)/pins.log 2>&1 \
	  || { tail -30 $(LATE_BUILD)/pins.log; exit 1; }; \
	  grep -h -E '^(W channel|east edge|pins on|port |reroute)' $(LATE_BUILD)/pins.log)

# ----------------------------------------------------------------------------
# Timing repair: SS, FF, the trim of hold buffers with both loaded, SS again,
# and hold with both loaded
# ----------------------------------------------------------------------------
# Each corner is repaired in a session of its own, as in the base revision's
# ECO, and the trim takes off the hold buffers that FF does not need from
# the paths near a setup miss at SS. The last SS session sizes what the trim
# left: run eco_late_1 went from -10.9 to -2.1 ps at SS with it, and hold at
# FF from 5.4 to 5.7 ps. The hold margins are the base ECO's. The trim's
# target covers the 13.7 ps by which its session read the R data ends better
# than the final report did. The trim sizes the link chains into the slices
# as the base's trim does. The last SS session sees no FF view: in run
# eco_late_3 it resized an R data port buffer, whose net was routed again
# 11 fF shorter, and the register behind it missed hold at FF by 11.0 ps.
# A last session with both corners loaded therefore repairs hold alone, and
# puts no buffer where setup at SS would miss. Times in ps.
LATE_HOLD_MARGIN       ?= $(TOP_ECO_HOLD_MARGIN)
LATE_TRIM_SETUP_TARGET ?= 15
LATE_W_SETUP_MARGIN    ?= 5
# The last hold repair keeps 1 ps, the link chains' margin, since the
# two-corner session reads the port paths from one reference register
LATE_LAST_HOLD_MARGIN  ?= 1

LATE_REPAIR_RUN = cp $(LATE_ECO)/2_repair.odb $(LATE_ECO)/2_repair_in.odb && \
  env DESIGN_DB=$(LATE_ECO)/2_repair_in.odb OUT_DB=$(LATE_ECO)/2_repair.odb CORNER_NAME=$(1) \
      DESIGN_SDC=$(LATE_SDC) REPORT_DIR=$(LATE_ECO)/reports/$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
      BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) HOLD_SLACK_MARGIN=$(LATE_HOLD_MARGIN) \
      W_SETUP_MARGIN=$(LATE_W_SETUP_MARGIN) FLOW_SCRIPTS=$(ROOT)/flow/scripts NUM_CORES=$(LAYOUT_CORES) \
  $(LAYOUT_RUN) $(ROOT)/eco/late_repair.tcl > $(LATE_BUILD)/$(2).log 2>&1 \
  || { tail -30 $(LATE_BUILD)/$(2).log; exit 1; }; \
  grep -h -E '^(before|after) ECO|^ECO|^nothing|^W output' $(LATE_BUILD)/$(2).log

# $(call LATE_TRIM_RUN,MODE,LOG,HOLD REPAIR MARGIN)
LATE_TRIM_RUN = cp $(LATE_ECO)/2_repair.odb $(LATE_ECO)/2_repair_in.odb && \
  env DESIGN_DB=$(LATE_ECO)/2_repair_in.odb OUT_DB=$(LATE_ECO)/2_repair.odb TRIM_MODE=$(1) \
      DESIGN_SDC=$(LATE_SDC) REPORT_DIR=$(LATE_ECO)/reports/$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
      BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) TRIM_HOLD_MARGIN=$(TOP_TRIM_HOLD_MARGIN) \
      TRIM_REPAIR_MARGIN=$(3) TRIM_SETUP_MARGIN=$(TOP_TRIM_SETUP_MARGIN) \
      TRIM_SETUP_TARGET=$(LATE_TRIM_SETUP_TARGET) LINK_HOLD_MARGIN=$(TOP_LINK_HOLD_MARGIN) \
      OUT_SDC=$(LATE_ECO)/2_repair.sdc FLOW_SCRIPTS=$(ROOT)/flow/scripts NUM_CORES=$(LAYOUT_CORES) \
  $(LAYOUT_RUN) $(ROOT)/eco/late_trim.tcl > $(LATE_BUILD)/$(2).log 2>&1 \
  || { tail -30 $(LATE_BUILD)/$(2).log; exit 1; }; \
  grep -h -E '^(before|after) trim|^trim:|^link chain' $(LATE_BUILD)/$(2).log

late-repair: late-pins
	$(call stage,late-repair,$(STAMPS)/late-pins $(STAMPS)/constraints-late \
	    $(call LATE_SCRIPT,late_repair.tcl late_trim.tcl) \
	    $(call TOP_BACK_SCRIPT,read_corner.tcl top_fastroute.tcl link_chains.tcl) \
	    $(EXTRACT_SCRIPTS), \
	  cp $(LATE_ECO)/1_pins.odb $(LATE_ECO)/2_repair.odb && \
	  $(call LATE_REPAIR_RUN,SS,repair_SS) && \
	  $(call LATE_REPAIR_RUN,FF,repair_FF) && \
	  $(call LATE_TRIM_RUN,trim,trim,$(TOP_TRIM_REPAIR_MARGIN)) && \
	  $(call LATE_REPAIR_RUN,SS,repair_SS_last) && \
	  $(call LATE_TRIM_RUN,hold,hold_last,$(LATE_LAST_HOLD_MARGIN)))

eco-late: late-repair

# ----------------------------------------------------------------------------
# Final database, merged GDS and reports of both modes at both corners
# ----------------------------------------------------------------------------
# The repaired database enters the flow's final stages as the routed one of
# a build folder of its own, with the late layout constraints
LATE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(LATE_BUILD)/orfs FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
  TOP_NETLIST=$(TOP_BUILD)/synth/synth.v TOP_SDC=$(LATE_SDC) SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
  SLICE_ABSTRACT=$(TOP_SLICE_VIEWS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  CORNERS='slow fast' CTS_TOOL_ARGS='$(LAYOUT_CTS_ARGS)' SLICE_GDS=$(SLICE_FINAL)/final.gds

final-late: eco-late
	$(call stage,final-late,$(STAMPS)/late-repair $(STAMPS)/final-slice $(TOP_BACKEND) \
	    $(call TOP_BACK_SCRIPT,top_final_prepare.tcl top_final_corners.tcl report_routed.tcl), \
	  mkdir -p $(LATE_RESULTS) && \
	  cp $(LATE_ECO)/2_repair.odb $(LATE_RESULTS)/5_route.odb && \
	  cp $(LATE_ECO)/2_repair.sdc $(LATE_RESULTS)/5_route.sdc && \
	  $(LATE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  mkdir -p $(LATE_FINAL) && \
	  for kind in odb def gds v spef; do \
	    cp $(LATE_RESULTS)/6_final.$$kind $(LATE_FINAL)/final.$$kind || exit 1; \
	  done && \
	  for mode in $(TOP_MODES); do for corner in SS FF; do \
	    env DESIGN_DB=$(LATE_FINAL)/final.odb DESIGN_SDC=$(LATE_SDC_DIR)/greenling_a2a.$$mode.sdc \
	        CORNER_NAME=$$corner REPORT_DIR=$(LATE_FINAL)/$${mode}_$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	        BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) \
	    $(LAYOUT_RUN) $(ROOT)/flow/scripts/report_routed.tcl > $(LATE_FINAL)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LATE_FINAL)/$${mode}_$$corner.log; exit 1; }; \
	  done; done; \
	  cat $(LATE_FINAL)/*/summary.txt)

# ----------------------------------------------------------------------------
# Hand-off views of the late revision, one corner a session
# ----------------------------------------------------------------------------
views-late: final-late
	$(call stage,views-late,$(STAMPS)/final-late $(STAMPS)/constraints-late $(call TOP_BACK_SCRIPT,top_views.tcl), \
	  mkdir -p $(LATE_VIEWS) && \
	  grep -v set_driving_cell $(LATE_SDC) > $(LATE_VIEWS)/no_driver.sdc && \
	  for corner in $(TOP_CORNERS); do \
	    env DESIGN_DB=$(LATE_FINAL)/final.odb DESIGN_SDC=$(LATE_VIEWS)/no_driver.sdc \
	        CORNER_NAME=$$corner OUT_DIR=$(LATE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	        BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) \
	    $(LAYOUT_RUN) $(ROOT)/flow/scripts/top_views.tcl > $(LATE_VIEWS)/routed_$$corner.log 2>&1 \
	    || { tail -20 $(LATE_VIEWS)/routed_$$corner.log; exit 1; }; \
	  done && \
	  cp $(LATE_FINAL)/final.gds $(LATE_VIEWS)/greenling_a2a.gds && \
	  cp $(LATE_FINAL)/final.v $(LATE_VIEWS)/greenling_a2a.v && \
	  for mode in $(TOP_MODES); do \
	    cp $(LATE_SDC_DIR)/greenling_a2a.$$mode.sdc $(LATE_VIEWS)/ || exit 1; \
	  done && \
	  ls -l $(LATE_VIEWS))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Sign-off holds the data ports to the locked 424 ps, so the late 518 ps
# budget is read from the late constraints here
LATE_DATA_BUDGET := 518

# Flat timing and the slice input margin of the late revision: its routed
# database, its parasitics as its views extract them, and its constraints,
# in a folder of their own
flat-timing-late: constraints-late
	$(MAKE) --no-print-directory flat-timing slice-input-margin \
	  FLAT_DIR=$(CHECKS_DIR)/flat_timing_late \
	  FLAT_TOP_DB='$(call latest_db,$(LATE_RESULTS))' \
	  FLAT_TOP_SPEF=$(LATE_VIEWS)/greenling_a2a_SS.spef FLAT_SDC_DIR=$(LATE_SDC_DIR)

# The targets that sign-off does not measure, on the late revision's
# database and its sign-off report
check-targets-late:
	$(MAKE) --no-print-directory check-targets TARGETS_DIR=$(CHECKS_DIR)/check_targets_late \
	  TARGETS_TOP_DB='$(call latest_db,$(LATE_RESULTS))' \
	  TARGETS_TOP_REPORT=$(SIGNOFF_DIR)/greenling_a2a_late/report.json

check-late-budgets: constraints-late
	test -f $(LATE_FINAL)/final.odb || { echo "BUDGET FAIL: no late final database"; exit 1; }
	mkdir -p $(CHECKS_DIR)/late_budgets
	env DESIGN_DB=$(LATE_FINAL)/final.odb DESIGN_SDC=$(LATE_SDC_DIR)/greenling_a2a.func.sdc \
	    OUT_DIR=$(CHECKS_DIR)/late_budgets LATE_DATA_BUDGET=$(LATE_DATA_BUDGET) \
	    PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) FLOW_SCRIPTS=$(ROOT)/flow/scripts \
	  $(LAYOUT_RUN) $(ROOT)/eco/late_budgets.tcl > $(CHECKS_DIR)/late_budgets.log 2>&1 \
	  || { grep -E '^BUDGET' $(CHECKS_DIR)/late_budgets.log || tail -20 $(CHECKS_DIR)/late_budgets.log; exit 1; }
	grep -E '^BUDGET' $(CHECKS_DIR)/late_budgets.log

signoff-late: final-late
	$(SIGNOFF) run signoff/greenling_a2a_late.toml --out $(BUILD)/signoff/greenling_a2a_late
