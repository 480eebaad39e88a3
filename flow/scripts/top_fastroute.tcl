# ============================================================================
# top_fastroute.tcl : global routing layers and capacity of the top
# ============================================================================

# Signals stay on M2 to M7 and the clock on M4 to M7, under the power on M8
# and M9. The strip's east-west wiring (both rotators and the W gather) runs
# on M4 and M6. With the platform's quarter of every layer kept back for the
# detailed router, 3,551 edges of M2, M4 and M6 were over capacity after
# repair, so M4 and M6 keep back 5% and M2, beside the cells' own pins, 20%.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
set_routing_layers -clock  M4-M7
set_routing_layers -signal M2-M7
