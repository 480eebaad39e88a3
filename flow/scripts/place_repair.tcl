# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# This stage of the flow loads no list of barred cells, and without one the
# repair takes delay cells and the weak xp cells as buffers
if {![info exists ::env(DONT_USE_CELLS)]} {
  error "DONT_USE_CELLS is not set at detailed placement"
}
set_dont_use $::env(DONT_USE_CELLS)

# Hold waits for the clock tree, so only setup is repaired here
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
