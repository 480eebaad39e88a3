# ============================================================================
# slice_pins.tcl : port slice pins placed by data flow
# ============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Pins of the given name patterns, bits in ascending order
proc slice_ports {patterns} {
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

# Spread pins evenly from x_from to x_to on one edge, alternating layers,
# each pin snapped to a routing track of its own layer
proc place_edge_row {names x_from x_to y layers} {
  set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x_to - $x_from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch wire
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $wire 0.192] -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# North edge: link port, transmit over the send half, receive over the landing half
# ----------------------------------------------------------------------------
set north_tx [slice_ports {link_tx_valid link_tx_ready link_tx_first link_tx_data*}]
set north_rx [slice_ports {link_rx_valid link_rx_first link_rx_data*}]
place_edge_row $north_tx 2.0 [expr {$width / 2 - 0.5}] $height {M5}
place_edge_row $north_rx [expr {$width / 2 + 0.5}] [expr {$width - 2.0}] $height {M5}

# ----------------------------------------------------------------------------
# South edge: send staging west, control and scan in the middle, landing east
# ----------------------------------------------------------------------------
set south_send    [slice_ports {rwr_* strd_* txreq_*}]
set south_control [slice_ports {clk_core rst_n scan_en test_mode slice_index* phase*
                                xchg_* open_* sent_* fetch_* staged_* err_* scan_in* scan_out*}]
set south_transmit [slice_ports {txlane_*}]
set south_land    [slice_ports {rxlane_* lwr_* lrd_* wrow_* wdone_*}]

# Shares of the edge follow the pin counts, so the density is the same everywhere
set south_groups [list $south_send $south_transmit $south_control $south_land]
set total 0
foreach group $south_groups {
  incr total [llength $group]
}
set x 1.0
set span [expr {$width - 2.0}]
foreach group $south_groups {
  set x_next [expr {$x + $span * [llength $group] / double($total)}]
  place_edge_row $group $x $x_next 0.0 {M3 M5}
  set x $x_next
}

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
