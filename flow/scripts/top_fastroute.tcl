# ============================================================================
# top_fastroute.tcl : global routing layers and capacity of the top
# ============================================================================

# Signals stay on M2 to M7 and the clock on M4 to M7, under the power on M8
# and M9. The strip's east-west wiring (both rotators and the W gather) runs
# on M4 and M6. With the platform's quarter of every layer kept back for the
# detailed router, 3,551 edges of M2, M4 and M6 were over capacity after
# repair, so M4 and M6 keep back 5% and M2, beside the cells' own pins, 20%.
# With the read engine in the middle of the strip, 756 edges of M2, M4 and M6
# under slices 3 and 4 were still one track over, each with free tracks left,
# while M3, M5 and M7 were at most 10% used. M2 therefore keeps back 12% and
# M4 and M6 2%.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.12
set_global_routing_layer_adjustment M4 0.02
set_global_routing_layer_adjustment M6 0.02
set_routing_layers -clock  M4-M7
set_routing_layers -signal M2-M7
