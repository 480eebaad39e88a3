# ============================================================================
# top_pre_grt.tcl : layer adjustments, and SLVT hold buffers for the repair
# ============================================================================

source [file dirname [info script]]/top_fastroute.tcl

# The repair after global route puts in most of the top's hold buffers
# (top_route_6: 5,857, against 2,615 after the tree). They come from the
# SLVT buffers, whose delay at SS is 1.6 to 1.9 times that at FF, against
# 2.5 for the RVT BUFx2 (see top_post_cts.tcl). The session ends with the
# stage, so the restriction reaches no other step.
set_dont_use {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
