# ============================================================================
# check_targets.tcl : cell, area and channel census of one level
# ============================================================================

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set level [$block getName]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Cells by threshold flavour
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no signal pin and leak next to nothing, so
# they are not counted as cells.
set counts [dict create R 0 L 0 SL 0]
set used 0.0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] eq "a2a_port_slice"} {
      lappend slices $inst
    }
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    puts "CENSUS unknown_cell [$master getName]"
    continue
  }
  dict incr counts $flavour
}
puts "CENSUS level $level"
puts "CENSUS cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]"
puts "CENSUS slvt [dict get $counts SL]"

# ----------------------------------------------------------------------------
# Utilization, macros counted and fillers left out
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "CENSUS utilization %.2f" [expr {100.0 * $used / $core_area}]]

# ----------------------------------------------------------------------------
# Channels between neighbouring slices
# ----------------------------------------------------------------------------
set boxes {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$slice getName]]
}
set boxes [lsort -integer -index 0 $boxes]
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] - west_edge west_bottom west_top west_name
  lassign [lindex $boxes $index] east_edge - east_bottom east_top east_name
  if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
    puts "CENSUS channel_unpaired $west_name $east_name"
    continue
  }
  puts [format "CENSUS channel %s %s %.3f" $west_name $east_name [um [expr {$east_edge - $west_edge}]]]
}
puts "CENSUS slices [llength $slices]"
