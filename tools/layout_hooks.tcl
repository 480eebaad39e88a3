# ============================================================================
# layout_hooks.tcl : layout program settings the flow hooks call
# ============================================================================

# The setting is stored in the design database, so every later stage and the
# ECO keep it. Without it, setup repair removes an input's buffer where the
# path is short of time, or replaces it by an inverter.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Hold repair pads ends that already meet the margin unless told otherwise.
# At FF that put 328 buffers behind 11 failing ends, some on slice outputs
# whose setup at SS could not take them.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
