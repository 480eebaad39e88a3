# ============================================================================
# top_cts_prepare.tcl : clock wire model and slice insertion delay
# ============================================================================

# The tree is routed on M5 and above, where a wire has a third of the
# resistance that the platform assumes for clocks
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------
# The tree builder balances each slice pin by the clock tree path of the
# slice's timing view, so the slice's registers meet the top's. The placed
# slice's abstract has ideal clocks and a path of zero, which would clock the
# slices about 190 ps late.
set slice_view $::env(SLICE_ABSTRACT)/a2a_port_slice_SS.lib
set handle [open $slice_view]
set text [read $handle]
close $handle
set arc [string first "timing_type : max_clock_tree_path;" $text [string first {pin("clk_core")} $text]]
if {$arc < 0 || ![regexp -start $arc {values\("([^"]*)"\)} $text -> delays]} {
  error "$slice_view has no clock tree path on clk_core"
}
if {[lindex [split $delays ,] 0] <= 0} {
  error "$slice_view gives clk_core no insertion delay: build the top on the routed slice's views"
}
puts "slice insertion delay at SS: $delays ps"
