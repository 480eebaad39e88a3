# ============================================================================
# config.mk : layout settings of the port slice
# ============================================================================

export DESIGN_NAME     = a2a_port_slice
export DESIGN_NICKNAME = a2a_port_slice
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE            = $(SLICE_SDC)
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core holds the placed cells and the four banks at 52%, with the banks'
# 29.7 um south band below them.
export DIE_AREA            = 0 0 101.034 204.66
export CORE_AREA           = 1.08 1.08 99.954 203.58
export SLICE_SOUTH_BAND    = 29.7
export SLICE_MACRO_GAP     = 1.08
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/slice_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/slice_pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAIN_LIMIT       = 500
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl
