# ============================================================================
# slice_post_grt.tcl : global route of the repaired slice, from scratch
# ============================================================================

# The repairs after the first global route are routed incrementally, which
# gets no rounds to remove overflow. The whole slice is therefore routed
# again, and its report is the one that the flow checks for overflow.
# Markers of earlier routes stay in the database and would be written into
# that report as well, so they are dropped first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $::env(REPORTS_DIR)/congestion_final.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
