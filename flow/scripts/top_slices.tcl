# ============================================================================
# top_slices.tcl : port slices in one row, port 0 west
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Find the slices by instance name
# ----------------------------------------------------------------------------
set slices [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_slice([0-9]+)$} [$inst getName] -> port]} {
    error "hardened block [$inst getName] is not a port slice"
  }
  dict set slices $port $inst
}
set ports [lsort -integer [dict keys $slices]]
if {[llength $ports] != 8 || [lindex $ports 0] != 0 || [lindex $ports end] != 7} {
  error "expected u_slice0 to u_slice7, found [llength $ports] slices"
}

# ----------------------------------------------------------------------------
# Row under the link band
# ----------------------------------------------------------------------------
set slice_width [ord::dbu_to_microns [[[dict get $slices 0] getMaster] getWidth]]
set pitch [expr {$slice_width + $::env(SLICE_CHANNEL)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# The pin script places the slices first, so a second pass finds them fixed
foreach port $ports {
  set inst [dict get $slices $port]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set x [expr {$::env(SLICE_ROW_WEST) + $port * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $::env(SLICE_ROW_SOUTH)] -orientation R0 -exact
  $inst setPlacementStatus FIRM

  # Keep-out round the slice, so that its edge pins stay reachable
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
}
