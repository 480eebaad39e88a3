# ============================================================================
# flow.mk : synthesis and layout stages of both levels
# ============================================================================

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_CORES := 4

# RTL, design lists and constraints may come from a clean export of a commit
SOURCE_ROOT ?= $(ROOT)

# Scan chain counts follow the package, so a change there reaches the stitch
package_value = $(shell sed -n 's/^ *localparam int $(1) *= *\([0-9]*\) *;.*/\1/p' $(SOURCE_ROOT)/rtl/a2a_pkg.sv)
SLICE_SCAN_CHAINS := $(call package_value,SLICE_SCAN_CHAINS)
TOP_SCAN_CHAINS   := $(call package_value,TOP_SCAN_CHAINS)

design_clocks = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(SOURCE_ROOT)/designs/$(1).json)
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SOURCE_ROOT)/designs/$(1).json)

.PHONY: synth-slice floorplan-slice gplace-slice place-slice abstract-slice \
        cts-slice grt-slice route-slice eco-slice final-slice views-slice \
        ci-flow ci-slice ci-top check-floorplan eq-slice synth-top floorplan-top gplace-top place-top pictures pictures-routed

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their dates.
# $(call stage,NAME,INPUT FILES,COMMANDS)
STAMPS := $(BUILD)/stamps
define stage
	@mkdir -p $(STAMPS)
	@sum=$$( { echo '$(2)'; cat $(2); } | sha256sum | cut -c1-16 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1))" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running"; \
	  { $(3); } || exit 1; \
	  echo $$sum > $(STAMPS)/$(1); \
	fi
endef

# Every routed timing reads parasitics extracted as sign-off extracts
EXTRACT_SCRIPTS := $(addprefix $(ROOT)/flow/scripts/,extract.tcl extracted.tcl)

# ============================================================================
# Port slice
# ============================================================================
SLICE_BUILD   := $(BUILD)/a2a_port_slice
SLICE_RTL     ?= $(addprefix $(SOURCE_ROOT)/,$(call design_files,a2a_port_slice))
SLICE_SDC     ?= $(SOURCE_ROOT)/constraints/a2a_port_slice.flow.sdc
SLICE_CONFIG  := $(ROOT)/flow/a2a_port_slice/config.mk
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/a2a_port_slice/base
SLICE_SCRIPTS := $(addprefix $(ROOT)/flow/scripts/,slice_pins.tcl scan_swap.tcl slice_macros.tcl tapcell.tcl slice_pdn.tcl)

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD)/orfs FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
  SLICE_NETLIST=$(SLICE_BUILD)/synth/synth.v SLICE_SDC=$(SLICE_SDC) SCAN_CHAINS=$(SLICE_SCAN_CHAINS) \
  CTS_TOOL_ARGS='$(LAYOUT_CTS_ARGS)' LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-slice:
	$(call stage,synth-slice,$(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)synth.tcl, \
	  $(call synthesize,a2a_port_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_BUILD)/synth) && \
	  $(ROOT)/flow/scripts/cell_mix.sh $(SLICE_BUILD)/synth)

# ----------------------------------------------------------------------------
# Floorplan: outline, pins, scan swap, banks, taps, power grid
# ----------------------------------------------------------------------------
floorplan-slice: synth-slice
	$(call stage,floorplan-slice,$(STAMPS)/synth-slice $(SLICE_CONFIG) $(SLICE_SCRIPTS), \
	  mkdir -p $(SLICE_RESULTS) && \
	  cp $(SLICE_BUILD)/synth/synth.v $(SLICE_RESULTS)/1_2_yosys.v && \
	  cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc && \
	  $(SLICE_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	    do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# ----------------------------------------------------------------------------
# Global placement and scan stitch
# ----------------------------------------------------------------------------
gplace-slice: floorplan-slice
	$(call stage,gplace-slice,$(STAMPS)/floorplan-slice $(SLICE_CONFIG) $(addprefix $(ROOT)/flow/scripts/,scan_stitch.tcl port_buffers.tcl) $(LAYOUT_HOOKS), \
	  $(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
place-slice: gplace-slice
	$(call stage,place-slice,$(STAMPS)/gplace-slice $(SLICE_CONFIG) $(addprefix $(ROOT)/flow/scripts/,place_repair.tcl report_placed.tcl), \
	  $(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  mkdir -p $(SLICE_BUILD)/place && \
	  env DESIGN_DB=$(SLICE_RESULTS)/3_place.odb DESIGN_SDC=$(SLICE_SDC) REPORT_DIR=$(SLICE_BUILD)/place \
	      PLATFORM_DIR=$(PLATFORM_DIR) SCAN_CHAIN_LIMIT=500 \
	  $(LAYOUT_RUN) $(ROOT)/flow/scripts/report_placed.tcl | tee $(SLICE_BUILD)/place/report.log)

# ----------------------------------------------------------------------------
# Clock tree, bank taps and repair
# ----------------------------------------------------------------------------
cts-slice: place-slice
	$(call stage,cts-slice,$(STAMPS)/place-slice $(SLICE_CONFIG) $(addprefix $(ROOT)/flow/scripts/,slice_cts_prepare.tcl slice_post_cts.tcl), \
	  $(SLICE_ORFS) do-4_1_cts do-4_cts)

# ----------------------------------------------------------------------------
# Global route, then detailed route and fillers
# ----------------------------------------------------------------------------
# An edge over its adjusted capacity ends the route without an error when
# the layer has free tracks, so the final congestion report is checked too
SLICE_REPORTS := $(SLICE_BUILD)/orfs/reports/asap7/a2a_port_slice/base
grt-slice: cts-slice
	$(call stage,grt-slice,$(STAMPS)/cts-slice $(SLICE_CONFIG) $(ROOT)/flow/scripts/slice_post_grt.tcl, \
	  rm -f $(SLICE_REPORTS)/congestion*.rpt && \
	  $(SLICE_ORFS) do-5_1_grt && \
	  ! grep -H -c 'violation type' $(SLICE_REPORTS)/congestion_final.rpt)

route-slice: grt-slice
	$(call stage,route-slice,$(STAMPS)/grt-slice $(SLICE_CONFIG), \
	  $(SLICE_ORFS) do-5_2_route do-5_3_fillcell)

# ----------------------------------------------------------------------------
# ECO on the routed database for what routing left
# ----------------------------------------------------------------------------
# Setup and hold at SS first, then hold at FF, each corner in a session of its
# own, and both once more. The port budgets count from the register that the
# constraints pick as they are read, and after the first sessions the final
# report picked one whose budgets on three outputs were 5 ps tighter (run
# slice_route_8), so the last sessions read them from the repaired database,
# and the last SS session also gives SLVT registers to ends short of 2 ps.
# Hold is repaired to 0 ps with no margin, since the smallest hold buffer
# costs about 34 ps at SS, more than the 15% input budget leaves an input
# registered at its pin. Setup is repaired to 2 ps: the final database read
# the ECO's last path 0.5 ps worse (run slice_route_5, land_wdata_q[59]).
eco-slice: route-slice
	$(call stage,eco-slice,$(STAMPS)/route-slice $(ROOT)/flow/flow.mk $(ROOT)/flow/scripts/slice_eco.tcl $(EXTRACT_SCRIPTS) $(LAYOUT_HOOKS), \
	  cp $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_RESULTS)/5_4_eco.odb && \
	  for session in SS FF SS_last FF_last; do \
	    corner=$${session%_last}; \
	    swap_below=$$([ $$session = SS_last ] && echo 2 || echo 0); \
	    cp $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/5_4_eco_in.odb && \
	    env DESIGN_DB=$(SLICE_RESULTS)/5_4_eco_in.odb OUT_DB=$(SLICE_RESULTS)/5_4_eco.odb CORNER_NAME=$$corner \
	        DESIGN_SDC=$(SLICE_SDC) REPORT_DIR=$(SLICE_BUILD)/eco/$$session PLATFORM_DIR=$(PLATFORM_DIR) \
	        HOLD_SLACK_MARGIN=0 SETUP_SLACK_MARGIN=2 SWAP_BELOW=$$swap_below NUM_CORES=$(LAYOUT_CORES) \
	        LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_RUN) $(ROOT)/flow/scripts/slice_eco.tcl > $(SLICE_BUILD)/eco_$$session.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/eco_$$session.log; exit 1; }; \
	    grep -h -E '^(before|after) ECO|^SLVT|^nothing' $(SLICE_BUILD)/eco_$$session.log; \
	  done; \
	  cp $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/5_route.odb && \
	  cp $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_RESULTS)/5_route.sdc)

# ----------------------------------------------------------------------------
# Final database, GDS and reports of both modes at both corners
# ----------------------------------------------------------------------------
SLICE_FINAL := $(SLICE_BUILD)/final
final-slice: eco-slice
	$(call stage,final-slice,$(STAMPS)/eco-slice $(ROOT)/flow/scripts/report_routed.tcl $(EXTRACT_SCRIPTS), \
	  $(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  mkdir -p $(SLICE_FINAL) && \
	  cp $(SLICE_RESULTS)/6_final.odb $(SLICE_FINAL)/final.odb && \
	  cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/final.def && \
	  cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/final.gds && \
	  for mode in func shift; do for corner in SS FF; do \
	    env DESIGN_DB=$(SLICE_FINAL)/final.odb DESIGN_SDC=$(SOURCE_ROOT)/constraints/a2a_port_slice.$$mode.sdc \
	        CORNER_NAME=$$corner REPORT_DIR=$(SLICE_FINAL)/$${mode}_$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_RUN) $(ROOT)/flow/scripts/report_routed.tcl > $(SLICE_FINAL)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_FINAL)/$${mode}_$$corner.log; exit 1; }; \
	  done; done; \
	  cat $(SLICE_FINAL)/*/summary.txt)

# ----------------------------------------------------------------------------
# Hand-off views of the routed slice, one corner a session
# ----------------------------------------------------------------------------
SLICE_VIEWS := $(SLICE_BUILD)/views
views-slice: final-slice
	$(call stage,views-slice,$(STAMPS)/final-slice $(SLICE_SDC) $(ROOT)/flow/scripts/slice_views.tcl $(EXTRACT_SCRIPTS), \
	  mkdir -p $(SLICE_VIEWS) && \
	  grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEWS)/no_driver.sdc && \
	  for corner in $(SLICE_CORNERS); do \
	    env DESIGN_DB=$(SLICE_FINAL)/final.odb DESIGN_SDC=$(SLICE_VIEWS)/no_driver.sdc \
	        CORNER_NAME=$$corner OUT_DIR=$(SLICE_VIEWS) FINAL_DIR=$(SLICE_FINAL) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_RUN) $(ROOT)/flow/scripts/slice_views.tcl > $(SLICE_VIEWS)/routed_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_VIEWS)/routed_$$corner.log; exit 1; }; \
	  done && \
	  ls -l $(SLICE_VIEWS) $(SLICE_FINAL))

# ----------------------------------------------------------------------------
# CI: each level through global placement, then the checks that must hold
# there. The top needs the views of the placed slice.
# ----------------------------------------------------------------------------
ci-flow: ci-slice

ci-slice: gplace-slice
	mkdir -p $(SLICE_BUILD)/ci
	env DESIGN_DB=$(SLICE_RESULTS)/3_3_place_gp.odb DESIGN_SDC=$(SLICE_SDC) OUT_DIR=$(SLICE_BUILD)/ci \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) $(ROOT)/flow/scripts/ci_checks.tcl > $(SLICE_BUILD)/ci/checks.log 2>&1 \
	  || { tail -40 $(SLICE_BUILD)/ci/checks.log; exit 1; }
	tail -12 $(SLICE_BUILD)/ci/checks.log

ci-top: gplace-top
	mkdir -p $(TOP_BUILD)/ci
	env DESIGN_DB=$(TOP_RESULTS)/3_3_place_gp.odb DESIGN_SDC=$(TOP_SDC) OUT_DIR=$(TOP_BUILD)/ci \
	    PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) \
	  $(LAYOUT_RUN) $(ROOT)/flow/scripts/ci_checks.tcl > $(TOP_BUILD)/ci/checks.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/ci/checks.log; exit 1; }
	tail -12 $(TOP_BUILD)/ci/checks.log

check-floorplan: gplace-slice gplace-top
	env DESIGN_DB=$(SLICE_RESULTS)/3_3_place_gp.odb DESIGN_CONFIG=$(SLICE_CONFIG) \
	  $(LAYOUT_RUN) $(ROOT)/scripts/check_floorplan.tcl
	env DESIGN_DB=$(TOP_RESULTS)/3_3_place_gp.odb DESIGN_CONFIG=$(TOP_CONFIG) \
	  $(LAYOUT_RUN) $(ROOT)/scripts/check_floorplan.tcl

eq-slice:
	test -f $(SLICE_BUILD)/ci/placed.v || { echo "no placed netlist: run make ci-flow"; exit 1; }
	$(call equivalence,a2a_port_slice,$(SLICE_RTL),$(SLICE_BUILD)/ci/placed.v,$(SLICE_BUILD)/eq,$(SLICE_BUILD)/synth,$(call design_clocks,a2a_port_slice))

# ----------------------------------------------------------------------------
# Abstract of the placed slice, one corner a session
# ----------------------------------------------------------------------------
SLICE_CORNERS := SS FF TT
abstract-slice: place-slice
	mkdir -p $(SLICE_BUILD)/abstract
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_BUILD)/abstract/no_driver.sdc
	for corner in $(SLICE_CORNERS); do \
	  env DESIGN_DB=$(SLICE_RESULTS)/3_place.odb DESIGN_SDC=$(SLICE_BUILD)/abstract/no_driver.sdc \
	      CORNER_NAME=$$corner OUT_DIR=$(SLICE_BUILD)/abstract PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) $(ROOT)/flow/scripts/abstract.tcl > $(SLICE_BUILD)/abstract/$$corner.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/abstract/$$corner.log; exit 1; }; \
	done
	ls -l $(SLICE_BUILD)/abstract

# ============================================================================
# Top
# ============================================================================
TOP_BUILD := $(BUILD)/greenling_a2a
TOP_RTL   ?= $(addprefix $(SOURCE_ROOT)/,$(call design_files,greenling_a2a))
TOP_SDC   ?= $(SOURCE_ROOT)/constraints/greenling_a2a.flow.sdc
# The top is built on the views of the routed slice. An early top can take
# the placed slice's abstract with TOP_SLICE_STAGE=abstract-slice and
# TOP_SLICE_VIEWS=$(SLICE_BUILD)/abstract.
TOP_SLICE_STAGE ?= views-slice
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
SLICE_LIB       ?= $(TOP_SLICE_VIEWS)/a2a_port_slice_SS.lib

# The slice stays a black box, so its units are read but not built.
synth-top: $(TOP_SLICE_STAGE)
	$(call stage,synth-top,$(TOP_RTL) $(TOP_SDC) $(SLICE_LIB) $(TOOLS_DIR)synth.tcl, \
	  $(call synthesize,greenling_a2a,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,a2a_port_slice,$(SLICE_LIB)) && \
	  $(ROOT)/flow/scripts/cell_mix.sh $(TOP_BUILD)/synth)

# ----------------------------------------------------------------------------
# Floorplan, scan swap, global placement and stitch, repair
# ----------------------------------------------------------------------------
TOP_CONFIG  := $(ROOT)/flow/greenling_a2a/config.mk
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/greenling_a2a/base
TOP_SCRIPTS := $(addprefix $(ROOT)/flow/scripts/,top_pins.tcl top_slices.tcl scan_swap.tcl tapcell.tcl top_pdn.tcl)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
  TOP_NETLIST=$(TOP_BUILD)/synth/synth.v TOP_SDC=$(TOP_SDC) SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
  SLICE_ABSTRACT=$(TOP_SLICE_VIEWS) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

floorplan-top: synth-top
	$(call stage,floorplan-top,$(STAMPS)/synth-top $(TOP_CONFIG) $(TOP_SCRIPTS), \
	  mkdir -p $(TOP_RESULTS) && \
	  cp $(TOP_BUILD)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	    do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

gplace-top: floorplan-top
	$(call stage,gplace-top,$(STAMPS)/floorplan-top $(TOP_CONFIG) $(addprefix $(ROOT)/flow/scripts/,scan_stitch.tcl top_post_gplace.tcl port_buffers.tcl) $(LAYOUT_HOOKS), \
	  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-top: gplace-top
	$(call stage,place-top,$(STAMPS)/gplace-top $(TOP_CONFIG) $(addprefix $(ROOT)/flow/scripts/,place_repair.tcl report_placed.tcl), \
	  $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  mkdir -p $(TOP_BUILD)/place && \
	  env DESIGN_DB=$(TOP_RESULTS)/3_place.odb DESIGN_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD)/place \
	      PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_ABSTRACT=$(TOP_SLICE_VIEWS) \
	  $(LAYOUT_RUN) $(ROOT)/flow/scripts/report_placed.tcl | tee $(TOP_BUILD)/place/report.log)

# ============================================================================
# Pictures
# ============================================================================
# The top is drawn at the slice's scale and shrunk fourfold, because the
# drawing leaves out cells narrower than about two pixels
pictures:
	mkdir -p $(BUILD)/pictures
	env DESIGN_DEF=$(SLICE_BUILD)/place/placed.def PICTURE=$(BUILD)/pictures/a2a_port_slice.png \
	    PICTURE_RESOLUTION=0.25 PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PICTURE_RUN) $(ROOT)/flow/scripts/picture.tcl
	env DESIGN_DEF=$(TOP_BUILD)/place/placed.def PICTURE=$(BUILD)/pictures/greenling_a2a_full.png \
	    PICTURE_RESOLUTION=0.25 EXTRA_LEFS=$(TOP_SLICE_VIEWS)/a2a_port_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PICTURE_RUN) $(ROOT)/flow/scripts/picture.tcl
	python3 $(ROOT)/flow/scripts/shrink_png.py $(BUILD)/pictures/greenling_a2a_full.png $(BUILD)/pictures/greenling_a2a.png 4

# Both revisions of the routed top, drawn the same way. The late revision's
# folder comes from eco/eco.mk.
picture_top = env DESIGN_DEF=$(1)/final.def PICTURE=$(BUILD)/pictures/$(2)_full.png \
    PICTURE_RESOLUTION=0.25 EXTRA_LEFS=$(TOP_SLICE_VIEWS)/a2a_port_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PICTURE_RUN) $(ROOT)/flow/scripts/picture.tcl && \
  python3 $(ROOT)/flow/scripts/shrink_png.py $(BUILD)/pictures/$(2)_full.png $(BUILD)/pictures/$(2).png 4

pictures-routed:
	mkdir -p $(BUILD)/pictures
	$(call picture_top,$(TOP_FINAL),greenling_a2a_routed)
	$(call picture_top,$(LATE_FINAL),greenling_a2a_late_routed)

# Top level from the clock tree on
-include $(ROOT)/flow/top_backend.mk
