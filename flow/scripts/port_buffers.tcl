# ============================================================================
# port_buffers.tcl : a buffer at every port through all repairs
# ============================================================================

# Each switching port needs a buffer of its own between the pin and its logic.
# Repairs after placement took them off some inputs of 141 ps budgets, so the
# setting is made once, before the ports are buffered.
source $::env(LAYOUT_HOOKS)
keep_port_buffers
