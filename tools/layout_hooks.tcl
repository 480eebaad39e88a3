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

# The routed ECO touches a few cells on the failing paths, so cell area counts
# for little there. At the default price the repair left the slice's last
# ends within 0.1 ps of zero, short of its 2 ps margin, with 151% of the
# cells' area free in the core.
proc eco_repair_settings {} {
  set_opt_config -area_per_period 10
}
