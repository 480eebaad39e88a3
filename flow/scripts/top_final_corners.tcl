# ============================================================================
# top_final_corners.tcl : final slack with parasitics read per corner
# ============================================================================

# The final report reads its SPEF once for every corner, which left hold at
# the fast corner off. It is read again into each corner by name.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_corners.rpt]
