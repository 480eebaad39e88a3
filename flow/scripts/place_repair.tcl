# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# Hold waits for the clock tree, so only setup is repaired here
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
