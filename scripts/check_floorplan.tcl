# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set level [$block getName]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set channel_limit       12.0
set chain_limit         500
set north_prefixes      {link_}
set north_layers        {M5}
if {$level eq "a2a_port_slice"} {
  set target_utilization  52.0
  set utilization_margin  3.0
  set top_signal_layer    M6
  set supply_pin_layer    M6
  set south_prefixes      {*}
  set south_layers        {M3 M5}
  set west_prefixes       {}
} else {
  set link_band           5.0
  set band_margin         0.5
  set top_signal_layer    M7
  set supply_pin_layer    M9
  set south_prefixes      {axi_}
  set south_layers        {M3 M5 M7}
  set west_prefixes       {cmd_ reg_ clk_ rst_ scan_ test_mode}
  set west_layers         {M4 M6}
}

# ----------------------------------------------------------------------------
# Flow settings, as the layout read them
# ----------------------------------------------------------------------------
set settings [dict create]
set config [open $::env(DESIGN_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name value} [array get ::env CHECK_*] {
  dict set settings [string range $name 6 end] $value
}

set legal [expr {[info exists ::env(LEGAL_PLACEMENT)] && $::env(LEGAL_PLACEMENT)}]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach name {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[dict exists $settings $name]} {
    set layer [$tech findLayer [dict get $settings $name]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      fail "$name is [dict get $settings $name], above $top_signal_layer"
    }
  }
}

# ----------------------------------------------------------------------------
# Utilization, macros counted
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "a2a_port_slice" && abs($utilization - $target_utilization) > $utilization_margin} {
  fail [format "utilization %.1f%% is not within %.0f of %.0f%%" $utilization $utilization_margin $target_utilization]
}

# ----------------------------------------------------------------------------
# Slice banks: columns, orientation, channels and keep-outs
# ----------------------------------------------------------------------------
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]
set half [expr {($core_left + $core_right) / 2}]
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
foreach inst [expr {$level eq "a2a_port_slice" ? $macros : {}}] {
  set name [$inst getName]
  set box  [$inst getBBox]
  set orient [$inst getOrient]
  set x_min [um [$box xMin]]
  set x_max [um [$box xMax]]
  if {[string match -nocase *send* $name]} {
    set side west
    set expected MY
    set channel [expr {$x_min - $core_left}]
  } elseif {[string match -nocase *land* $name]} {
    set side east
    set expected R0
    set channel [expr {$core_right - $x_max}]
  } else {
    fail "macro $name is neither a send nor a landing bank"
    continue
  }
  if {($side eq "west") != ($x_max < $half)} {
    fail "bank $name is not in the $side column"
  }
  if {$orient ne $expected} {
    fail "bank $name is $orient, its pins must face the logic ($expected)"
  }
  if {$channel > $channel_limit} {
    fail [format "bank %s leaves a %.1f um channel to the core edge" $name $channel]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMin] != [$box xMin] || [$other_box yMin] <= [$box yMin]} {
      continue
    }
    set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
    if {$gap > $channel_limit} {
      fail [format "banks %s and %s leave a %.1f um channel" $name [$other getName] $gap]
    }
  }
  set keep_x_min [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
  set keep_x_max [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
  set keep_y_min [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
  set keep_y_max [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= $keep_x_min && [$keep xMax] >= $keep_x_max &&
        [$keep yMin] <= $keep_y_min && [$keep yMax] >= $keep_y_max} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "bank $name has no keep-out of $halo_x x $halo_y um"
  }

  # Global placement may still overlap the keep-out; legal placement may not
  if {$legal} {
    set intruders 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $keep_x_max && [$cell_box xMax] > $keep_x_min &&
          [$cell_box yMin] < $keep_y_max && [$cell_box yMax] > $keep_y_min &&
          ![string match TAPCELL* [[$cell getMaster] getName]]} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      fail "$intruders cells lie in the keep-out of bank $name"
    }
  }
}
if {$level eq "a2a_port_slice" && [llength $macros] != 4} {
  fail "[llength $macros] banks, expected 4"
}

# ----------------------------------------------------------------------------
# Top: slices in one row, port order west to east, under the link band
# ----------------------------------------------------------------------------
proc keep_out_covers {box halo_x halo_y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= [$box xMin] - [ord::microns_to_dbu $halo_x] &&
        [$keep xMax] >= [$box xMax] + [ord::microns_to_dbu $halo_x] &&
        [$keep yMin] <= [$box yMin] - [ord::microns_to_dbu $halo_y] &&
        [$keep yMax] >= [$box yMax] + [ord::microns_to_dbu $halo_y]} {
      return 1
    }
  }
  return 0
}

set slice_boxes [dict create]
if {$level ne "a2a_port_slice"} {
  foreach inst $macros {
    if {![regexp {^u_slice([0-9]+)$} [$inst getName] -> port]} {
      fail "hardened block [$inst getName] is not a port slice"
      continue
    }
    dict set slice_boxes $port [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "slice [$inst getName] is [$inst getOrient], its link pins must face north (R0)"
    }
    if {![keep_out_covers [$inst getBBox] $halo_x $halo_y]} {
      fail "slice [$inst getName] has no keep-out of $halo_x x $halo_y um"
    }
  }
  if {[lsort -integer [dict keys $slice_boxes]] ne {0 1 2 3 4 5 6 7}} {
    fail "expected u_slice0 to u_slice7, found [lsort -integer [dict keys $slice_boxes]]"
  }
  set previous ""
  foreach port [lsort -integer [dict keys $slice_boxes]] {
    set box [dict get $slice_boxes $port]
    set band [um [expr {[[$block getDieArea] yMax] - [$box yMax]}]]
    if {abs($band - $link_band) > $band_margin} {
      fail [format "u_slice%d leaves a %.2f um link band, not %.1f um" $port $band $link_band]
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel <= 0 || $channel > $channel_limit} {
        fail [format "channel west of u_slice%d is %.2f um" $port $channel]
      }
      if {[$box yMin] != [$previous yMin]} {
        fail "u_slice$port is not in the row of the slices west of it"
      }
    }
    set previous $box
  }
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
# The slice pin on a port's net, or past the port buffer placement adds
proc slice_pin_of {bterm} {
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    foreach pin {A Y} {
      set buffer_pin [[$iterm getInst] findITerm $pin]
      if {$buffer_pin ne "NULL" && [$buffer_pin getNet] ne "NULL"} {
        lappend nets [$buffer_pin getNet]
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
      }
    }
  }
  return ""
}

proc matches {name prefixes} {
  foreach prefix $prefixes {
    if {[string match $prefix* $name]} {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set lane_bits [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] axi_rdata*]] / 8}]
set w_channel_west  [$die xMax]
set other_axi_east  [$die xMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net isSpecial]}]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin $name on $layer"
        }
        continue
      }
      if {[matches $name $north_prefixes]} {
        set side north
        set ok [expr {[$pin_box yMax] == [$die yMax]}]
        set layers $north_layers
      } elseif {[matches $name $west_prefixes]} {
        set side west
        set ok [expr {[$pin_box xMin] == [$die xMin]}]
        set layers $west_layers
      } elseif {[matches $name $south_prefixes]} {
        set side south
        set ok [expr {[$pin_box yMin] == [$die yMin]}]
        set layers $south_layers
      } else {
        fail "pin $name has no side"
        continue
      }
      if {!$ok} {
        fail "pin $name is not on the $side edge"
      }
      if {$layer ni $layers} {
        fail "pin $name is on $layer"
      }
      if {$level eq "a2a_port_slice"} {
        continue
      }

      # Link pins over their slice pins, R lanes under their slices, W at the east end
      if {$side eq "north"} {
        set slice_pin [slice_pin_of $bterm]
        if {$slice_pin eq ""} {
          fail "link pin $name reaches no slice pin"
        } else {
          set slice_box [$slice_pin getBBox]
          set offset [um [expr {([$pin_box xMin] + [$pin_box xMax] - [$slice_box xMin] - [$slice_box xMax]) / 2}]]
          if {abs($offset) > 0.05} {
            fail [format "link pin %s stands %.3f um off its slice pin" $name $offset]
          }
        }
      } elseif {[regexp {^axi_rdata\[([0-9]+)\]$} $name -> bit]} {
        set port [expr {$bit / $lane_bits}]
        if {[dict exists $slice_boxes $port]} {
          set slice_box [dict get $slice_boxes $port]
          if {[$pin_box xMin] < [$slice_box xMin] || [$pin_box xMax] > [$slice_box xMax]} {
            fail "pin $name is not under u_slice$port"
          }
        }
      } elseif {[string match axi_w* $name]} {
        set w_channel_west [expr {min($w_channel_west, [$pin_box xMin])}]
      } elseif {$side eq "south"} {
        set other_axi_east [expr {max($other_axi_east, [$pin_box xMax])}]
      }
    }
  }
}
if {$level ne "a2a_port_slice" && $w_channel_west < $other_axi_east} {
  fail "the W channel pins are not grouped at the east end of the south edge"
}

# ----------------------------------------------------------------------------
# Scan chains, traced from each scan input
# ----------------------------------------------------------------------------
# At the top, a chain that enters a slice is checked with the slice. The top
# gates the slices' chains with scan_en, so an AND2 whose other input comes
# from scan_en, through buffers and an even number of inverters, passes a
# chain.
proc from_scan_en {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ [string match INV* $master]}]
      }
    }
    set net $next
  }
  return 0
}

set chains 0
set slice_chains 0
set scanned 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set into_slice 0
  set seen [dict create]
  while {$net ne "NULL" && !$into_slice} {
    set next "NULL"
    set nets [list $net]
    # Repair puts buffers, inverters and delay cells between a flop and the
    # next SI, and long repeater chains on the top's wires to the slices
    for {set index 0} {$index < [llength $nets] && $index < 256 && $next eq "NULL"} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          set into_slice 1
          break
        }
        if {$pin eq "SI" && ![dict exists $seen $inst]} {
          dict set seen $inst 1
          set next [[$inst findITerm QN] getNet]
          incr length
          break
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
        if {$pin in {A B} && [string match AND2* [[$inst getMaster] getName]]} {
          set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
          if {[from_scan_en [$other getNet]]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    }
    set net $next
  }
  if {$into_slice && $length == 0} {
    incr slice_chains
    continue
  }
  if {$into_slice} {
    fail "[$bterm getName] runs through $length top flops into a slice"
  } elseif {$length == 0} {
    fail "[$bterm getName] starts no chain"
  } elseif {$length > $chain_limit} {
    fail "[$bterm getName] chain holds $length flops"
  }
  incr chains
  incr scanned $length
}
set flops 0
foreach cell $cells {
  if {[string match SDF* [[$cell getMaster] getName]]} {
    incr flops
  }
}
if {$flops != $scanned} {
  fail "[expr {$flops - $scanned}] scan flops are in no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%s: utilization %.1f%%, %d macros, %d chains holding %d flops, %d chains into slices" \
  $level $utilization [llength $macros] $chains $scanned $slice_chains]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "floorplan check passed"
