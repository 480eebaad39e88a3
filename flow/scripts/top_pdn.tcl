# ============================================================================
# top_pdn.tcl : top power grid, M7 to M9 over the slices
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# M8 and M9 carry the power, and the M9 straps are the supply pins fed from
# bumps over the die. Narrow M7 straps take it down to the rails and to the
# slices, because pdngen cannot join rails to M9 past parallel M8 straps.
# pdngen's default cuts on V6 and V8 are too close for the kit's spacing
# rules, hence the cut pitches. At 0.078 the V6 cuts between M6 and M7
# straps stand 34 nm apart, where the deck wants 45.
set v6_pitch {0.34 0.08}
set v8_pitch {0.114 0.114}
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps at an eleventh of the slice pitch, with a VSS and VDD pair
# astride the middle of every slice. The drop analysis draws a slice's
# current at the middle of each of its M6 supply pins, which are 0.288 um
# wide, and at the 21.6 um pitch half of the top's drop lay on those pins.
# The closer pitch also halves the run of the edge rows' rails, which feed
# the port buffers.
set m7_width   0.544
set m7_spacing 1.0
set slice0     [[ord::get_db_block] findInst u_slice0]
set slice1     [[ord::get_db_block] findInst u_slice1]
set slice_step [expr {[[$slice1 getBBox] xMin] - [[$slice0 getBBox] xMin]}]
set m7_pitch   [ord::dbu_to_microns [expr {$slice_step / 11}]]
if {$slice_step % 11 != 0} {
  error "slice pitch [ord::dbu_to_microns $slice_step] um is not eleven M7 strap pitches on the grid"
}
set slice0_middle [ord::dbu_to_microns [expr {([[$slice0 getBBox] xMin] + [[$slice0 getBBox] xMax]) / 2}]]
set core_left     [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_offset [expr {fmod($slice0_middle - ($m7_width + $m7_spacing) / 2.0 - $core_left, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 2.0 -pitch 43.2 -offset 10.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $v6_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_pitch

# ----------------------------------------------------------------------------
# Port slices
# ----------------------------------------------------------------------------
# The slices' M6 supply pins run east-west under the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells a2a_port_slice \
  -orient {R0} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_pitch
