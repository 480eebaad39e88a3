# ============================================================================
# top_post_grt.tcl : global route of the repaired top, from scratch
# ============================================================================

# The repairs and antenna diodes after the first global route are routed
# incrementally, which gets no rounds to remove overflow. The whole top is
# therefore routed again, and its report is the one that the flow checks for
# overflow. Markers of earlier routes stay in the database and would be
# written into that report as well, so they are dropped first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $::env(REPORTS_DIR)/congestion_final.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# Antennas on the final guides
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
