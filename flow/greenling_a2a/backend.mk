# ============================================================================
# backend.mk : top level from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The back end passes CORNERS = slow fast on its own command line, so
# placement keeps the single slow corner. Each corner reads the slices'
# routed view of that corner.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/a2a_port_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/a2a_port_slice_FF.lib

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder balances each slice's clock pin by the insertion delay of
# the slice's routed view. A slice whose registers still land more than
# SLICE_CLOCK_TOLERANCE (ps) from the mean of the top's registers is tapped
# again after the tree, from a tree net within SLICE_TAP_REACH (um). The
# links reach the slices' own registers: top_route_3 kept slices 12 to 18 ps
# early, and link_tx_ready then missed setup at SS by 12.7 ps, so the
# tolerance is 5 ps.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 48
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -buf_list "$(CTS_BUF_LIST)" $(CTS_TOOL_ARGS)
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/top_cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/top_post_cts.tcl
export SLICE_TAP_BUFFERS      = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export SLICE_TAP_REACH        = 120
export SLICE_CLOCK_TOLERANCE  = 5
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry power.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/top_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/top_post_grt.tcl

# Fillers only: decaps laid after detailed routing can break spacing to wires
override export FILL_CELLS    = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/top_final_prepare.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/top_final_corners.tcl
export ADDITIONAL_GDS         = $(SLICE_GDS)
