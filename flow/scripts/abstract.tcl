# ============================================================================
# abstract.tcl : LEF and Liberty of the placed slice, one corner
# ============================================================================

source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model must not carry the source latency of the clock
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model $::env(OUT_DIR)/${design}_$::env(CORNER_NAME).lib
if {$::env(CORNER_NAME) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.lef
}
