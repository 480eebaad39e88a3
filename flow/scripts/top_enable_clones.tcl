# ============================================================================
# top_enable_clones.tcl : W lane clock-gate enables, one copy per gate
# ============================================================================
# The eight W lane clock gates share one enable, w_taken, which axi_wready
# reaches through three or four gates. Global placement puts that logic beside
# the gates at about x = 520 um, and the tree builder then moves each gate to
# its 128 W output registers at x = 600 to 850 um. In top_route_6 axi_wready
# ran 330 um west from its pin at x = 860 um to the enable logic and back
# east to the gates, and lanes 4 to 7 missed setup at SS by up to 16.8 ps.
#
# Here, after the tree, the gates on the paths from the axi_wready port to
# each lane gate's enable are copied for that gate and placed at it; the
# copies take the other inputs from the nets that feed the originals, which
# are register outputs with most of the cycle to spare. Logic that no longer
# drives anything is removed. The function is unchanged: each copy computes
# the same w_taken. Sourced by top_post_cts.tcl before the slice taps and the
# repair, which buffers and sizes the new nets.

namespace eval enable_clones {
  variable depth_limit 16

  # Registers, clock gates, latches, memories and blocks end a cone
  proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      return 0
    }
    expr {![regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [$master getName]]}
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  proc driver_inst {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return "NULL"
  }

  # Logic cells in the transitive fan-out of a net
  proc fanout_logic {net} {
    variable depth_limit
    set found [dict create]
    set nets [list $net]
    for {set depth 0} {$depth < $depth_limit && [llength $nets]} {incr depth} {
      set next {}
      foreach n $nets {
        foreach iterm [$n getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $found [$inst getName]] || ![is_logic $inst]} {
            continue
          }
          dict set found [$inst getName] $inst
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
      set nets $next
    }
    return $found
  }

  # Logic cells in the transitive fan-in of a net
  proc fanin_logic {net} {
    variable depth_limit
    set found [dict create]
    set nets [list $net]
    for {set depth 0} {$depth < $depth_limit && [llength $nets]} {incr depth} {
      set next {}
      foreach n $nets {
        set inst [driver_inst $n]
        if {$inst eq "NULL" || [dict exists $found [$inst getName]] || ![is_logic $inst]} {
          continue
        }
        dict set found [$inst getName] $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set nets $next
    }
    return $found
  }

  # Copies the logic between SOURCE_NET and the enable pin of GATE, places
  # the copies at the gate and connects the pin to them. Returns the number
  # of cells copied.
  proc clone_for_gate {block source_net gate index} {
    set enable [$gate findITerm ENA]
    set enable_net [$enable getNet]
    set downstream [fanout_logic $source_net]
    set upstream   [fanin_logic $enable_net]
    set cone [dict create]
    dict for {name inst} $upstream {
      if {[dict exists $downstream $name]} {
        dict set cone $name $inst
      }
    }
    if {![dict size $cone]} {
      error "no logic between [$source_net getName] and [$gate getName]/ENA"
    }
    lassign [$gate getLocation] x y

    # One new cell and output net per cell of the cone
    set copies [dict create]
    set count 0
    dict for {name inst} $cone {
      set copy_name "wready_enable_${index}_$count"
      set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
      set copy_net [odb::dbNet_create $block "${copy_name}_out"]
      dict set copies $name [list $copy $copy_net]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr count
    }
    # Inputs from the copies where the original input comes from the cone,
    # else from the original net; outputs to the new nets
    dict for {name inst} $cone {
      lassign [dict get $copies $name] copy copy_net
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
          $copy_iterm connect $copy_net
        } else {
          set driver [driver_inst $net]
          if {$driver ne "NULL" && [dict exists $copies [$driver getName]]} {
            $copy_iterm connect [lindex [dict get $copies [$driver getName]] 1]
          } else {
            $copy_iterm connect $net
          }
        }
      }
    }
    # The gate's enable moves to the copy of its driver
    set driver [driver_inst $enable_net]
    $enable disconnect
    $enable connect [lindex [dict get $copies [$driver getName]] 1]
    return $count
  }

  # Cells of the original cones whose outputs no longer reach anything
  proc sweep {block names} {
    set removed 0
    set again 1
    while {$again} {
      set again 0
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set net [output_net $inst]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
    return $removed
  }
}

proc clone_lane_enables {port gate_pattern} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  # The copies start after the port's own buffer, which stays at the pin
  set port_net [$bterm getNet]
  set source_net $port_net
  set buffers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] == 1 && [llength [$port_net getITerms]] == 1} {
    set source_net [enable_clones::output_net [lindex $buffers 0]]
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    error "no clock gate matches $gate_pattern"
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

  set originals [dict keys [enable_clones::fanout_logic $source_net]]
  set copied 0
  set index 0
  foreach gate $gates {
    incr copied [enable_clones::clone_for_gate $block $source_net $gate $index]
    incr index
  }
  set removed [enable_clones::sweep $block $originals]
  global_connect
  puts [format "enable copies: %d clock gates behind %s, %d cells copied, %d cells of the old cones removed" \
    [llength $gates] $port $copied $removed]
}
