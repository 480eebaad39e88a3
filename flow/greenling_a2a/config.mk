# ============================================================================
# config.mk : layout settings of the top level
# ============================================================================

export DESIGN_NAME     = greenling_a2a
export DESIGN_NICKNAME = greenling_a2a
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------
# The slices enter as hardened blocks, by the views of the routed slice
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT
export ADDITIONAL_LEFS     = $(SLICE_ABSTRACT)/a2a_port_slice.lef
export ADDITIONAL_LIBS     = $(SLICE_ABSTRACT)/a2a_port_slice_SS.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The slice row lies under a 5 um link band, above a 163 um strip. The slice
# origins sit on a 0.432 um grid, so that the slices' M3 and M5 pins and rows
# fall on the top's own tracks and sites. The row halo
# beside the slices is more than half a channel, so the channels between
# slices keep no rows and carry wires only.
export DIE_AREA            = 0 0 868.752 372.78
export CORE_AREA           = 1.08 1.08 867.672 371.70
export SLICE_ROW_WEST      = 1.296
export SLICE_ROW_SOUTH     = 163.08
export SLICE_CHANNEL       = 8.262
export SOUTH_EAST_DENSITY  = 16
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_slices.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 4.32
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/top_pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.35
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scripts/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/top_post_gplace.tcl
export SCAN_CHAIN_LIMIT       = 500
export SCAN_PORT_EDGE         = west
export SCAN_DOMAIN_ORDER      = clk_cfg clk_core
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------
-include $(dir $(DESIGN_CONFIG))backend.mk
