# ============================================================================
# top_post_gplace.tcl : scan stitch, then scan outputs gated by scan_en
# ============================================================================

source [file dirname [info script]]/scan_stitch.tcl

# The top's own chains end on flops anywhere in the strip, and their scan
# outputs would carry functional timing to the west edge. Each is gated with
# scan_en, as the RTL gates the slices' chains, so it is constant outside a
# shift.
set block      [ord::get_db_block]
set gate       [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer     [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set enable_net [[$block findBTerm scan_en] getNet]
set gated 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set chain_net [$bterm getNet]
  set from_flop 0
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set from_flop 1
    }
  }
  if {!$from_flop} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  # The gate drives the port through a buffer of its own, as every port that
  # switches needs one
  set inst      [odb::dbInst_create $block $gate scan_out_gate_$chain]
  set port_buf  [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  set port_net  [odb::dbNet_create $block scan_out_port_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $chain_net
  [$inst findITerm B] connect $enable_net
  [$inst findITerm Y] connect $gated_net
  [$port_buf findITerm A] connect $gated_net
  [$port_buf findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $port_buf setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
  $inst setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
  $port_buf setPlacementStatus PLACED
  $inst setPlacementStatus PLACED
  incr gated
}
if {$gated != $::env(SCAN_CHAINS)} {
  error "gated $gated scan outputs, the top has $::env(SCAN_CHAINS) chains of its own"
}
puts "scan outputs gated: $gated"

# The gates are new instances, so their supply pins join the grid here
global_connect
