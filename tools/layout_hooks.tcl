# ============================================================================
# layout_hooks.tcl : layout program settings the flow hooks call
# ============================================================================

# The setting is stored in the design database, so every later stage and the
# ECO keep it. Without it, setup repair removes an input's buffer where the
# path is short of time, or replaces it by an inverter.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
