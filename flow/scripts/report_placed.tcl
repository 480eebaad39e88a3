# ============================================================================
# report_placed.tcl : timing, area and congestion of a placed level
# ============================================================================

source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

# ----------------------------------------------------------------------------
# Area and utilization, macros counted
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Congestion after a trial global route
# ----------------------------------------------------------------------------
write_def $out/placed.def
# The router writes no report when no edge is congested
file delete $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set overflow [exec sh -c "grep -c 'violation type' $out/congestion.rpt || true"]
}

# The trial route puts long wires on the upper layers, which the placement
# estimate prices at the average layer
estimate_parasitics -global_routing
set routed_wns [worst_slack -max]
set routed_tns [total_negative_slack -max]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
puts $summary [format "cells            %d" $cells]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "core_area_um2    %.1f" $core_area]
puts $summary [format "utilization_pct  %.1f" $utilization]
puts $summary [format "slvt_pct         %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_wns_ps     %.1f" $setup_wns]
puts $summary [format "setup_tns_ps     %.1f" $setup_tns]
puts $summary [format "hold_wns_ps      %.1f" $hold_wns]
puts $summary [format "routed_wns_ps    %.1f" $routed_wns]
puts $summary [format "routed_tns_ps    %.1f" $routed_tns]
puts $summary [format "congested_edges  %s" $overflow]
close $summary
puts [exec cat $out/summary.txt]
