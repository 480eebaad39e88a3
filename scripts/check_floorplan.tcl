# ============================================================================
# check_floorplan.tcl : placed slice against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization  52.0
set utilization_margin  3.0
set channel_limit       12.0
set chain_limit         500
set top_signal_layer    M6
set supply_pin_layer    M6
set north_prefixes      {link_}
set north_layers        {M5}
set south_layers        {M3 M5}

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

read_db $::env(DESIGN_DB)
set legal [expr {[info exists ::env(LEGAL_PLACEMENT)] && $::env(LEGAL_PLACEMENT)}]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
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
if {abs($utilization - $target_utilization) > $utilization_margin} {
  fail [format "utilization %.1f%% is not within %.0f of %.0f%%" $utilization $utilization_margin $target_utilization]
}

# ----------------------------------------------------------------------------
# Banks: columns, orientation, channels and keep-outs
# ----------------------------------------------------------------------------
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]
set half [expr {($core_left + $core_right) / 2}]
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
foreach inst $macros {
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
if {[llength $macros] != 4} {
  fail "[llength $macros] banks, expected 4"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set die [$block getDieArea]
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
      set north 0
      foreach prefix $north_prefixes {
        if {[string match $prefix* $name]} {
          set north 1
        }
      }
      if {$north && [$pin_box yMax] != [$die yMax]} {
        fail "pin $name is not on the north edge"
      } elseif {!$north && [$pin_box yMin] != [$die yMin]} {
        fail "pin $name is not on the south edge"
      }
      if {$north && $layer ni $north_layers || !$north && $layer ni $south_layers} {
        fail "pin $name is on $layer"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains, traced from each scan input
# ----------------------------------------------------------------------------
set chains 0
set scanned 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set seen [dict create]
  while {$net ne "NULL"} {
    set next "NULL"
    set nets [list $net]
    # Repair may put buffers or inverters between a flop and the next SI
    for {set index 0} {$index < [llength $nets] && $index < 16 && $next eq "NULL"} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" && ![dict exists $seen $inst]} {
          dict set seen $inst 1
          set next [[$inst findITerm QN] getNet]
          incr length
          break
        }
        if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    set net $next
  }
  if {$length == 0} {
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
puts [format "utilization %.1f%%, %d banks, %d chains holding %d flops" $utilization [llength $macros] $chains $scanned]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "floorplan check passed"
