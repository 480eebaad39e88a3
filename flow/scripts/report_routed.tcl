# ============================================================================
# report_routed.tcl : extracted timing of a routed level, one corner
# ============================================================================

source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as sign-off extracts them
source [file dirname [info script]]/extracted.tcl
set out $::env(REPORT_DIR)
file mkdir $out
extract $out/routed.spef

# The port budgets count from a register near the mean clock arrival, which
# the constraints choose as they are read. Read before the parasitics, they
# took a register whose early arrival was 4 ps later than sign-off's, and
# hold at the slice's pin registers read 5 ps better (run slice_route_4).
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths and limits
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -format end > $out/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_skew > $out/clock_skew.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
proc violations {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

set summary [open $out/summary.txt w]
puts $summary [format "%-28s %-6s %-4s setup %8.1f ps %10.1f ps %5d ends  hold %8.1f ps %10.1f ps %5d ends" \
  [file tail $::env(DESIGN_SDC)] [file rootname [file tail $out]] $::env(CORNER_NAME) \
  [worst_slack -max] [total_negative_slack -max] [violations $out/setup_ends.txt] \
  [worst_slack -min] [total_negative_slack -min] [violations $out/hold_ends.txt]]
close $summary
puts [exec cat $out/summary.txt]
