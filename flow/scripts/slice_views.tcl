# ============================================================================
# slice_views.tcl : hand-off views of the routed slice, one corner
# ============================================================================

source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as sign-off extracts them
source [file dirname [info script]]/extracted.tcl
extract $::env(OUT_DIR)/routed_$::env(CORNER_NAME).spef

# Port budgets from a register chosen on the extracted wires, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model must not carry the source latency of the clock
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model $::env(OUT_DIR)/${design}_$::env(CORNER_NAME).lib

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics, once
# ----------------------------------------------------------------------------
if {$::env(CORNER_NAME) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $::env(FINAL_DIR)/final.v
  file copy -force $::env(OUT_DIR)/routed_SS.spef $::env(FINAL_DIR)/final.spef
}
