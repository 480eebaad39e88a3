# ============================================================================
# top_backend.mk : top level from clock tree to hand-off views
# ============================================================================

.PHONY: cts-top grt-top route-top eco-top final-top views-top

TOP_REPORTS  := $(TOP_BUILD)/orfs/reports/asap7/greenling_a2a/base
TOP_FINAL    := $(TOP_BUILD)/final
TOP_VIEWS    := $(TOP_BUILD)/views
TOP_BACKEND  := $(ROOT)/flow/greenling_a2a/backend.mk
TOP_CORNERS  := SS FF TT
TOP_MODES    := func shift
TOP_BACK_SCRIPT = $(addprefix $(ROOT)/flow/scripts/,$(1))

# Placement stays at the slow corner; hold is repaired at both from the
# tree on. The slices' GDS joins the top's at the merge.
TOP_BACK_ORFS = $(TOP_ORFS) CORNERS='slow fast' CTS_TOOL_ARGS='$(LAYOUT_CTS_ARGS)' \
  SLICE_GDS=$(SLICE_FINAL)/final.gds

# ----------------------------------------------------------------------------
# Clock tree, slice taps and repair
# ----------------------------------------------------------------------------
cts-top: place-top
	$(call stage,cts-top,$(STAMPS)/place-top $(TOP_CONFIG) $(TOP_BACKEND) $(TOP_SLICE_VIEWS)/a2a_port_slice_SS.lib \
	    $(call TOP_BACK_SCRIPT,top_cts_prepare.tcl top_post_cts.tcl top_enable_clones.tcl), \
	  $(TOP_BACK_ORFS) do-4_1_cts do-4_cts && \
	  grep -h -E '^(slice insertion|register|port registers|slice (tree|tap|clock)|after tree|enable copies)' $(TOP_BUILD)/orfs/logs/asap7/greenling_a2a/base/4_1_cts.log)

# ----------------------------------------------------------------------------
# Global route, then detailed route and fillers
# ----------------------------------------------------------------------------
# The last congestion report is of a whole route after every repair. Under
# slices 3 and 4, where the rotators' multiplexers meet, about 750 edges of
# M2, M4 and M6 stay one track over the capacity that the router keeps back
# for detailed routing, each with free tracks. The stage fails on an edge
# short of tracks, and lists the edges over the adjusted capacity.
TOP_GRT_LOG := $(TOP_BUILD)/orfs/logs/asap7/greenling_a2a/base/5_1_grt.log
grt-top: cts-top
	$(call stage,grt-top,$(STAMPS)/cts-top $(TOP_BACKEND) $(call TOP_BACK_SCRIPT,top_pre_grt.tcl top_fastroute.tcl top_post_grt.tcl), \
	  rm -f $(TOP_REPORTS)/congestion*.rpt && \
	  $(TOP_BACK_ORFS) do-5_1_grt && \
	  echo "grt-top: $$(grep -c 'violation type' $(TOP_REPORTS)/congestion_final.rpt || true) edges over the adjusted capacity" && \
	  $(call route_no_shortage,$(TOP_GRT_LOG)))

route-top: grt-top
	$(call stage,route-top,$(STAMPS)/grt-top $(TOP_BACKEND), \
	  $(TOP_BACK_ORFS) do-5_2_route do-5_3_fillcell && \
	  echo "route-top: $$(grep -c 'violation type' $(TOP_REPORTS)/5_route_drc.rpt || true) DRC violations")

# ----------------------------------------------------------------------------
# ECO on the routed database for what routing left
# ----------------------------------------------------------------------------
# Setup and hold at SS first, then hold at FF, each corner in a session of its
# own and both to TOP_ECO_HOLD_MARGIN; then hold buffers that FF no longer
# needs come off the paths that miss setup at SS, in a session with both
# corners (top_eco_trim.tcl). A buffer stays where it would leave less than
# TOP_TRIM_HOLD_MARGIN of hold at FF. The hold repair after it works to
# TOP_TRIM_REPAIR_MARGIN, under 0 so that ends which meet hold are not padded
# further, and the sizing before it to TOP_TRIM_SETUP_MARGIN. The hold
# margins were 6 ps while flat timing read hold at the slices' link
# registers about 4 ps worse than the top did on the slices' views (run
# top_route_2). With the views' parasitics in flat timing the two agree
# (top_route_6: +2.4 ps at FF in both, and in sign-off), so the margins are
# 2 ps: each buffer kept for the other 4 ps cost 13 to 16 ps of setup at SS
# on the link inputs into the slices.
# With both corners loaded, the port budgets count from a register chosen
# for both, which sign-off, one corner a session, does not choose. So the
# ends that the trim works on are listed by a session of SS alone
# (top_setup_ends.tcl, to TOP_TRIM_SETUP_MARGIN), and SS is repaired once
# more alone at the end.
# Times in ps.
TOP_ECO_HOLD_MARGIN    ?= 2
TOP_TRIM_HOLD_MARGIN   ?= 2
TOP_TRIM_REPAIR_MARGIN ?= -0.5
# The link inputs into the slices are sized in the trim to keep this much
# hold at FF (link_chains.tcl), those that miss setup at SS and those short
# of the margin. Sign-off reads these ends up to about 1 ps below the final
# report, and the final report reads them about 0.8 ps below the trim.
TOP_LINK_HOLD_MARGIN   ?= 2.5
TOP_TRIM_SETUP_MARGIN  ?= 3

eco-top: route-top
	$(call stage,eco-top,$(STAMPS)/route-top $(ROOT)/flow/top_backend.mk $(call TOP_BACK_SCRIPT,top_eco.tcl top_setup_ends.tcl top_eco_trim.tcl link_chains.tcl top_fastroute.tcl) $(EXTRACT_SCRIPTS) $(LAYOUT_HOOKS), \
	  cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_4_eco.odb && \
	  for corner in SS FF; do \
	    cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco_in.odb && \
	    env DESIGN_DB=$(TOP_RESULTS)/5_4_eco_in.odb OUT_DB=$(TOP_RESULTS)/5_4_eco.odb CORNER_NAME=$$corner \
	        DESIGN_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD)/eco PLATFORM_DIR=$(PLATFORM_DIR) \
	        BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) NUM_CORES=$(LAYOUT_CORES) \
	        LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_RUN) $(ROOT)/flow/scripts/top_eco.tcl > $(TOP_BUILD)/eco_$$corner.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/eco_$$corner.log; exit 1; }; \
	    grep -h -E '^(before|after) ECO|^ECO:|^nothing' $(TOP_BUILD)/eco_$$corner.log; \
	  done; \
	  cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco_in.odb && \
	  env DESIGN_DB=$(TOP_RESULTS)/5_4_eco_in.odb DESIGN_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD)/eco \
	      PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) \
	      TRIM_SETUP_MARGIN=$(TOP_TRIM_SETUP_MARGIN) SETUP_ENDS=$(TOP_BUILD)/eco/setup_ends_SS.tsv \
	  $(LAYOUT_RUN) $(ROOT)/flow/scripts/top_setup_ends.tcl > $(TOP_BUILD)/eco_ends.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/eco_ends.log; exit 1; }; \
	  grep -h '^setup ends' $(TOP_BUILD)/eco_ends.log; \
	  env DESIGN_DB=$(TOP_RESULTS)/5_4_eco_in.odb OUT_DB=$(TOP_RESULTS)/5_4_eco.odb \
	      DESIGN_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD)/eco PLATFORM_DIR=$(PLATFORM_DIR) \
	      SETUP_ENDS=$(TOP_BUILD)/eco/setup_ends_SS.tsv \
	      BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) TRIM_HOLD_MARGIN=$(TOP_TRIM_HOLD_MARGIN) \
	      TRIM_REPAIR_MARGIN=$(TOP_TRIM_REPAIR_MARGIN) TRIM_SETUP_MARGIN=$(TOP_TRIM_SETUP_MARGIN) \
	      LINK_HOLD_MARGIN=$(TOP_LINK_HOLD_MARGIN) NUM_CORES=$(LAYOUT_CORES) \
	  $(LAYOUT_RUN) $(ROOT)/flow/scripts/top_eco_trim.tcl > $(TOP_BUILD)/eco_trim.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/eco_trim.log; exit 1; }; \
	  grep -h -E '^(before|after) trim|^trim:|^nothing' $(TOP_BUILD)/eco_trim.log; \
	  cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco_in.odb && \
	  env DESIGN_DB=$(TOP_RESULTS)/5_4_eco_in.odb OUT_DB=$(TOP_RESULTS)/5_4_eco.odb CORNER_NAME=SS \
	      DESIGN_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD)/eco_last PLATFORM_DIR=$(PLATFORM_DIR) \
	      BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) NUM_CORES=$(LAYOUT_CORES) \
	        LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT_RUN) $(ROOT)/flow/scripts/top_eco.tcl > $(TOP_BUILD)/eco_last.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/eco_last.log; exit 1; }; \
	  grep -h -E '^(before|after) ECO|^ECO:|^nothing' $(TOP_BUILD)/eco_last.log; \
	  cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb && \
	  cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc)

# ----------------------------------------------------------------------------
# Final database, merged GDS and reports of both modes at both corners
# ----------------------------------------------------------------------------
final-top: eco-top
	$(call stage,final-top,$(STAMPS)/eco-top $(STAMPS)/final-slice $(TOP_BACKEND) \
	    $(call TOP_BACK_SCRIPT,top_final_prepare.tcl top_final_corners.tcl report_routed.tcl) $(EXTRACT_SCRIPTS), \
	  $(TOP_BACK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  mkdir -p $(TOP_FINAL) && \
	  for kind in odb def gds v spef; do \
	    cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/final.$$kind || exit 1; \
	  done && \
	  for mode in $(TOP_MODES); do for corner in SS FF; do \
	    env DESIGN_DB=$(TOP_FINAL)/final.odb DESIGN_SDC=$(SOURCE_ROOT)/constraints/greenling_a2a.$$mode.sdc \
	        CORNER_NAME=$$corner REPORT_DIR=$(TOP_FINAL)/$${mode}_$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	        BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) \
	    $(LAYOUT_RUN) $(ROOT)/flow/scripts/report_routed.tcl > $(TOP_FINAL)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_FINAL)/$${mode}_$$corner.log; exit 1; }; \
	  done; done; \
	  cat $(TOP_FINAL)/*/summary.txt)

# ----------------------------------------------------------------------------
# Hand-off views of the routed top, one corner a session
# ----------------------------------------------------------------------------
views-top: final-top
	$(call stage,views-top,$(STAMPS)/final-top $(TOP_SDC) $(call TOP_BACK_SCRIPT,top_views.tcl) $(EXTRACT_SCRIPTS), \
	  mkdir -p $(TOP_VIEWS) && \
	  grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS)/no_driver.sdc && \
	  for corner in $(TOP_CORNERS); do \
	    env DESIGN_DB=$(TOP_FINAL)/final.odb DESIGN_SDC=$(TOP_VIEWS)/no_driver.sdc \
	        CORNER_NAME=$$corner OUT_DIR=$(TOP_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	        BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) \
	    $(LAYOUT_RUN) $(ROOT)/flow/scripts/top_views.tcl > $(TOP_VIEWS)/routed_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/routed_$$corner.log; exit 1; }; \
	  done && \
	  cp $(TOP_FINAL)/final.gds $(TOP_VIEWS)/greenling_a2a.gds && \
	  cp $(TOP_FINAL)/final.v $(TOP_VIEWS)/greenling_a2a.v && \
	  for mode in $(TOP_MODES); do \
	    cp $(SOURCE_ROOT)/constraints/greenling_a2a.$$mode.sdc $(TOP_VIEWS)/ || exit 1; \
	  done && \
	  ls -l $(TOP_VIEWS))
