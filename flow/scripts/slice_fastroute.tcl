# ============================================================================
# slice_fastroute.tcl : global routing layers and capacity of the slice
# ============================================================================

# The platform keeps a quarter of every layer back for the detailed router.
# The vertical layers give 15 points more, for the edges beside the landing
# banks, where the logic gathers at the bank pins and one edge overflowed.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
