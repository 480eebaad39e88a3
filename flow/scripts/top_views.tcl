# ============================================================================
# top_views.tcl : hand-off views of the routed top, one corner
# ============================================================================

source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNER_NAME)
set out    $::env(OUT_DIR)
set design [[ord::get_db_block] getName]

# Parasitics as sign-off extracts them
source [file dirname [info script]]/extracted.tcl
extract $out/${design}_$corner.spef

# Port budgets from a register chosen on the extracted wires, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model must not carry the source latency of the clocks
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract, once
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
