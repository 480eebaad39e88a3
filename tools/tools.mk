# ============================================================================
# tools.mk : tool commands for synthesis, layout, simulation, equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQ      ?= eqcheck
PNR_EXE := $(shell command -v $(PNR))

TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,FILES,SDC,OUT_DIR,BLACKBOXES,BOX_LIBS)
SYNTH_THREADS ?= 4
synthesize = mkdir -p $(4) && \
  env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
      SYNTH_BLACKBOX='$(5)' SYNTH_BOX_LIBS='$(6)' SYNTH_THREADS=$(SYNTH_THREADS) \
      SYNTH_RTL_DIR=$(SOURCE_ROOT)/rtl PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH) $(TOOLS_DIR)synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow scripts run on the router's own binary, which takes OpenROAD's
# commands; pictures stay with OpenROAD, since the router draws none.
LAYOUT_EXE  := $(PNR_EXE)
LAYOUT_RUN   = $(PNR_EXE) -no_init -exit
PICTURE_RUN  = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Routed timing reads parasitics from OpenROAD's extractor, which sign-off
# runs: on one slice the router's own gave 12% more capacitance
EXTRACT_RUN  = openroad -no_init -exit -threads 4
export EXTRACT_RUN

# Procedures for the flow's hooks where OpenROAD has no command
LAYOUT_HOOKS := $(TOOLS_DIR)layout_hooks.tcl

# laypnr's tree builder trades skew for slack unless it is bounded, and
# the sign-off clocks check holds the port registers within 30 ps of the
# mean. The sink slew is at the slow corner, under 60 ps at the typical one.
# Times in ps.
LAYOUT_CTS_ARGS := -max_skew 30 -max_sink_slew 100

# Global routing passes when its last overflow line names no edge short of
# tracks: $(call route_no_shortage,LOG)
route_no_shortage = grep 'GRT-9038' $(1) | tail -1 | grep -qE ' 0 edges short of tracks'

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist against the RTL
# ----------------------------------------------------------------------------
# $(call equivalence,TOP,FILES,NETLIST,WORK_DIR,SYNTH_DIR,CLOCKS)
equivalence = $(TOOLS_DIR)equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)/stages' '$(6)' \
  $(PLATFORM_DIR) $(SOURCE_ROOT)/rtl

# Four-state simulation of a file list: $(call simulate,FILE_LIST,TOP)
# The build is held to the same thread count, since it otherwise takes every core.
SIM_THREADS ?= 4
simulate = $(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
