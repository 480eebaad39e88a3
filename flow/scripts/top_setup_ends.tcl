# ============================================================================
# top_setup_ends.tcl : ends that miss setup at SS, one corner loaded
# ============================================================================

# The trim loads both corners, and the port budgets then count from a
# register chosen for both. Its slow reading of the slices' link outputs was
# 11 ps better than the final report's on one database (run top_route_13:
# +1.0 ps in the trim, -9.8 ps in the final report). This session reads SS
# alone, as the final report and sign-off do, and lists each end below the
# margin with its slack.
source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(REPORT_DIR)
file mkdir $out
source [file dirname [info script]]/extracted.tcl
extract $out/ends_SS.spef

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

set path_ends [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $::env(TRIM_SETUP_MARGIN)]
set handle [open $::env(SETUP_ENDS) w]
foreach path_end $path_ends {
  set pin [[$path_end path] pin]
  puts $handle [format "%s\t%.2f" [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
}
close $handle
puts [format "setup ends at SS: %d below %.1f ps, worst %.1f ps" \
  [llength $path_ends] $::env(TRIM_SETUP_MARGIN) [worst_slack -max]]
