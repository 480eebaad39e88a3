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
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scripts/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAIN_LIMIT       = 500
# Flops behind one clock gate are chained together, in columns of 6 um
export SCAN_GATE_COLUMN       = 6
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both. The bank has one
# typical view, which the SDC derates, so it stands in both lists.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Every port path pays the 5% derate on the whole insertion delay on both
# sides, since its budget counts from the mean arrival and gets no common
# path credit. On the placed slice, large SLVT buffers in clusters of 48 built
# the tree with 194 to 207 ps of insertion, against 266 to 279 ps with
# BUFx8 to BUFx16f in clusters of 32. The 290 buffers count against the SLVT
# limit, about 1% of the cells.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 48
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -buf_list "$(CTS_BUF_LIST)" $(CTS_TOOL_ARGS)
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/slice_cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/slice_post_cts.tcl
export BANK_CLOCK_EARLY       = 30
export BANK_CLOCK_BUFFER      = BUFx8_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export FASTROUTE_TCL         = $(FLOW_DIR)/scripts/slice_fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/slice_post_grt.tcl

# Fillers only: decaps laid after detailed routing can break spacing to wires
override export FILL_CELLS  = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
