# ============================================================================
# slice_cts_prepare.tcl : clock wire model and bank clock pins
# ============================================================================

# The tree is routed on M5 and above, where a wire has a third of the
# resistance that the platform assumes for clocks
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Bank clock pins off the clock net
# ----------------------------------------------------------------------------
# The tree builder would put the banks on a macro tree of their own, clocked
# well before the registers. They are taken off here, so that the tree
# balances the registers alone, and the post-tree step taps them early.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::bank_clock_pins [$inst getName]
  $pin disconnect
}
if {[llength $::bank_clock_pins] != 4} {
  error "expected four bank clock pins, found [llength $::bank_clock_pins]"
}
puts "bank clock pins taken off the tree: [llength $::bank_clock_pins]"
