# ============================================================================
# slice_macros.tcl : staging banks in two mirrored columns
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# ----------------------------------------------------------------------------
# Find the banks by master and path
# ----------------------------------------------------------------------------
set send_banks {}
set land_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {[string match -nocase *send* $name]} {
    lappend send_banks $name
  } elseif {[string match -nocase *land* $name]} {
    lappend land_banks $name
  } else {
    error "staging bank $name is neither a send nor a landing bank"
  }
}
set send_banks [lsort -dictionary $send_banks]
set land_banks [lsort -dictionary $land_banks]
if {[llength $send_banks] != 2 || [llength $land_banks] != 2} {
  error "expected two send and two landing banks, found $send_banks / $land_banks"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# The macro's pins are on its west edge. Send banks are mirrored (MY) at the
# west edge and landing banks stay R0 at the east edge, so both pin edges face
# the logic between the columns.
set bank_width  16.72
set bank_height 84.0
set row_height  0.27
set site_width  0.054
set bottom [expr {$core_bottom + $::env(SLICE_SOUTH_BAND)}]
set rows   [list $bottom [expr {$bottom + $bank_height + $::env(SLICE_MACRO_GAP)}]]

set west_x $core_left
set east_x [expr {$core_right - $bank_width}]
set east_x [expr {floor($east_x / $site_width) * $site_width}]

# The placer moves each bank by a few nanometres from the row grid, so that
# its M4 pins lie on M4 tracks; the router finds no access to them otherwise
foreach name $send_banks y $rows {
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $west_x $y] -orientation MY
}
foreach name $land_banks y $rows {
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $east_x $y] -orientation R0
}

# ----------------------------------------------------------------------------
# Keep-out round each bank, so its pins stay reachable
# ----------------------------------------------------------------------------
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name [concat $send_banks $land_banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
}
