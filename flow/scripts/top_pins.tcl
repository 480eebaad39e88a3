# ============================================================================
# top_pins.tcl : top pins placed by data flow
# ============================================================================

# Link pins stand over the slices' own pins, so the slices are placed first
source [file dirname [info script]]/top_slices.tcl

set block       [ord::get_db_block]
set die         [$block getDieArea]
set core        [$block getCoreArea]
set ::die_height [ord::dbu_to_microns [$die yMax]]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Track offset, pitch and wire width of each pin layer
set ::pin_tracks {
  M3 {0.009 0.036 0.018}
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}

# Ports of the given name patterns, bits in ascending order
proc top_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# One pin on an edge, snapped to a track of its layer. Edge south or north
# takes a position in x, west a position in y.
proc place_on_edge {name edge position layer} {
  lassign [dict get $::pin_tracks $layer] offset pitch wire
  set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
  switch $edge {
    south { set location [list $position 0.0];           set size [list $wire 0.192] }
    north { set location [list $position $::die_height]; set size [list $wire 0.192] }
    west  { set location [list 0.0 $position];           set size [list 0.192 $wire] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Pins spread evenly over a stretch of one edge, layers taken in turn
proc spread_on_edge {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_on_edge $name $edge [expr {$from + ($index + 0.5) * $step}] $layer
    incr index
  }
}

# ----------------------------------------------------------------------------
# North edge: every link pin right above the slice pin it feeds or reads
# ----------------------------------------------------------------------------
foreach name [top_ports {link_*}] {
  set net [[$block findBTerm $name] getNet]
  set slice_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    error "link pin $name reaches no slice pin"
  }
  set box [$slice_pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_on_edge $name north $x M5
}

# ----------------------------------------------------------------------------
# South edge, middle: the R handshake
# ----------------------------------------------------------------------------
# The read engine sits in the middle of the strip, where its beat logic meets
# all eight lanes, so the R handshake enters in the channel between slices 3
# and 4 rather than at the east end.
set west_half [[dict get $slices 3] getBBox]
set east_half [[dict get $slices 4] getBBox]
set seam_from [expr {[ord::dbu_to_microns [$west_half xMax]] + 1.0}]
set seam_to   [expr {[ord::dbu_to_microns [$east_half xMin]] - 1.0}]
spread_on_edge [top_ports {axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast}] south $seam_from $seam_to {M3 M5}

# ----------------------------------------------------------------------------
# South edge, east end: AR, AW, B, then the W channel
# ----------------------------------------------------------------------------
# These groups share the east end with R lane 7, so they are packed at
# SOUTH_EAST_DENSITY pins a micron on three layers, about the per-layer
# density of the slices' south edges.
set east_groups [list \
  [top_ports {axi_ar*}] \
  [top_ports {axi_aw*}] \
  [top_ports {axi_b*}] \
  [top_ports {axi_w*}]]
set east_count 0
foreach group $east_groups {
  incr east_count [llength $group]
}
set east_layers {M3 M5 M7}
set x [expr {$core_right - $east_count / double($::env(SOUTH_EAST_DENSITY))}]
set east_start $x
foreach group $east_groups {
  set x_next [expr {$x + [llength $group] / double($::env(SOUTH_EAST_DENSITY))}]
  spread_on_edge $group south $x $x_next $east_layers
  set x $x_next
}

# ----------------------------------------------------------------------------
# South edge: R data lane k under slice k
# ----------------------------------------------------------------------------
set rdata [top_ports {axi_rdata*}]
set lane_bits [expr {[llength $rdata] / [dict size $slices]}]
foreach port $ports {
  set box [[dict get $slices $port] getBBox]
  set from [expr {[ord::dbu_to_microns [$box xMin]] + 0.5}]
  set to   [expr {min([ord::dbu_to_microns [$box xMax]], $east_start) - 0.5}]
  if {$to - $from < $lane_bits / double($::env(SOUTH_EAST_DENSITY))} {
    error "R lane $port has [format %.1f [expr {$to - $from}]] um under its slice"
  }
  set lane [lrange $rdata [expr {$port * $lane_bits}] [expr {($port + 1) * $lane_bits - 1}]]
  spread_on_edge $lane south $from $to {M3 M5}
}

# ----------------------------------------------------------------------------
# West edge, south to north: scan, command, clocks and resets, registers
# ----------------------------------------------------------------------------
# Every pin stays below the slice row, where M4 and M6 are free to the edge
set scan_pairs {}
foreach name [top_ports {scan_in*}] {
  regexp {\[([0-9]+)\]} $name -> chain
  lappend scan_pairs $name "scan_out\[$chain\]"
}
set west_names [concat \
  $scan_pairs \
  [top_ports {cmd_*}] \
  [top_ports {clk_core rst_core_n scan_en test_mode clk_cfg rst_cfg_n}] \
  [top_ports {reg_*}]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set west_top [expr {$::env(SLICE_ROW_SOUTH) - $halo_y - 1.0}]
spread_on_edge $west_names west [expr {$core_bottom + 1.0}] $west_top {M4 M6}

# ----------------------------------------------------------------------------
# Nothing may be left to the pin placer
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: [lrange $unplaced 0 20]"
}
