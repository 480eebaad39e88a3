# ============================================================================
# link_chains.tcl : the link inputs into the slices, one port buffer sized
# ============================================================================
# A link input runs from its pin through the port buffer, and any hold
# buffers, straight into a slice. Between the external delay of 612 ps and
# the slice's setup arc the top has about 30 ps at SS, and the slice's hold
# arc asks for about 17 ps at FF (top_route_7, section 1.3). Each ps of FF
# delay costs 1.5 to 1.9 ps at SS, the least in the large SLVT buffers at a
# light load (BUFx24, BUFx16f and BUFx12 at 1.5: Liberty of the kit at
# 1.44 fF and 10 ps), so a single port buffer of the right size can meet
# both where a port buffer and hold buffers cannot.
#
# For each chain whose end misses setup at SS, or holds less than the
# margin at FF, the hold buffers come off and the port buffer takes, among
# the SLVT buffers, the size that leaves the most setup at SS while hold at
# FF keeps the margin (where no size keeps
# it, the most hold); a second buffer before the slice is tried at every
# size too. Hold comes first because a hold miss fails at any clock. The
# sized cells are then dont_touch: in top_route_8 the last session at SS
# alone won 1.1 ps of setup on two such ends by sizing and left them 1.9
# and 4.0 ps short of hold at FF.
# Sourced by a session with the corners slow and fast loaded.
#
# With both corners loaded, the constraints count the port budgets from one
# register for both, and not from each corner's mean as sign-off does. The
# slacks here are corrected by that register's offset from the mean at each
# corner.

namespace eval link_chains {
  variable sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

  proc sinks {net} {
    lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }
  }

  # {buffers slice_pin} from an input port, or {} when the port meets
  # anything but a chain of buffers ending at one slice pin
  proc chain {bterm} {
    set net [$bterm getNet]
    set buffers {}
    while {1} {
      set loads [sinks $net]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1 && $buffers eq ""} {
        return {}
      }
      set inst [[lindex $loads 0] getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {![llength $buffers]} {
          return {}
        }
        return [list $buffers "[$inst getName]/[[[lindex $loads 0] getMTerm] getName]"]
      }
      if {![string match BUF* [$master getName]]} {
        return {}
      }
      lappend buffers [$inst getName]
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        return {}
      }
    }
  }

  # Offsets of the constraints' reference register from the registers' mean
  # at each corner, in ps, from the procedures that the constraints source
  proc offsets {clock} {
    set reference [lindex [at_mean_arrival $clock] end]
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} {
      error "no clock arrivals for $clock"
    }
    set offsets {}
    dict for {corner pins} $found {
      set mean [::clock_arrival::mean $pins]
      if {![dict exists $pins $reference]} {
        error "reference register [get_full_name $reference] has no arrival at $corner"
      }
      dict set offsets $corner [expr {[dict get $pins $reference] - $mean}]
    }
    return $offsets
  }

  proc slack {pin delay corner} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $ends]} {
      error "no $delay path at $corner into $pin"
    }
    get_property [lindex $ends 0] slack
  }

  # Setup at slow and hold at fast, as sign-off reads them one corner at a
  # time
  proc slacks {pin offsets} {
    list [expr {[slack $pin max slow] + [dict get $offsets slow]}] \
         [expr {[slack $pin min fast] - [dict get $offsets fast]}]
  }

  proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # {score sizes slacks}: the better of BEST and the chain as it stands.
  # Hold comes first: among sizes that keep the margin, the most setup;
  # where none keeps it, the most hold.
  proc better {best sizes pin offsets margin} {
    lassign [slacks $pin $offsets] setup hold
    set score [expr {$hold >= $margin ? $setup : $hold - $margin - 1000.0}]
    if {$score > [lindex $best 0]} {
      return [list $score $sizes [list $setup $hold]]
    }
    return $best
  }

  proc size {pattern margin} {
    variable sizes
    set block [ord::get_db_block]
    set offsets [offsets clk_core]
    puts [format "link chains: reference register %+.1f ps from the mean at slow, %+.1f ps at fast" \
      [dict get $offsets slow] [dict get $offsets fast]]

    set changed 0
    set removed 0
    set inserted 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || ![string match $pattern [$bterm getName]]} {
        continue
      }
      set found [chain $bterm]
      if {![llength $found]} {
        continue
      }
      lassign $found buffers pin
      lassign [slacks $pin $offsets] setup hold
      if {$setup >= 0 && $hold >= $margin} {
        continue
      }
      set before [format "setup %+.1f, hold %+.1f ps behind %d buffers" $setup $hold [llength $buffers]]

      # The hold buffers come off; the port buffer stays
      set port_buffer [lindex $buffers 0]
      set extra [lrange $buffers 1 end]
      if {[llength $extra]} {
        foreach name $extra {
          set inst [$block findInst $name]
          if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            error "$name is not a buffer of the database"
          }
        }
        remove_buffers {*}$extra
        incr removed [llength $extra]
      }

      # One buffer: the port buffer at each size
      set best [list -1e9 {} {}]
      foreach size $sizes {
        replace_cell [get_cells $port_buffer] ${size}_ASAP7_75t_SL
        set best [better $best [list $size] $pin $offsets $margin]
      }
      # The port buffer and N buffers before the slice, N up to 4, the N of
      # one size, each at each size; one more buffer stays only where it
      # gains more than 0.5 ps. A top built again may clock a slice later
      # against the port's reference register, and then asks for more FF
      # delay than two buffers give (top_route_11: link_tx_ready[7] at -8.0
      # ps of hold with two BUFx24).
      lassign [center_of [[$block findInst $port_buffer] getBBox]] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set extras {}
      set chosen_count 0
      foreach count {1 2 3 4} {
        # The command appends a number to the names given
        lappend extras [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL \
          -load_pins [list [get_pins $pin]] -location $location \
          -buffer_name "link_hold_${changed}_$count" -net_name "link_hold_net_${changed}_$count"]]
        set candidate [list -1e9 {} {}]
        foreach size $sizes {
          replace_cell [get_cells $port_buffer] ${size}_ASAP7_75t_SL
          foreach hold_size $sizes {
            foreach extra $extras {
              replace_cell [get_cells $extra] ${hold_size}_ASAP7_75t_SL
            }
            set candidate [better $candidate [concat $size [lrepeat $count $hold_size]] $pin $offsets $margin]
          }
        }
        if {[lindex $candidate 0] > [lindex $best 0] + 0.5} {
          set best $candidate
          set chosen_count $count
        }
      }
      # The buffers past the chosen count come off, the rest take their sizes
      if {$chosen_count < [llength $extras]} {
        remove_buffers {*}[lrange $extras $chosen_count end]
      }
      set extras [lrange $extras 0 [expr {$chosen_count - 1}]]
      set inserted [expr {$inserted + $chosen_count}]
      replace_cell [get_cells $port_buffer] [lindex $best 1 0]_ASAP7_75t_SL
      foreach extra $extras size [lrange [lindex $best 1] 1 end] {
        replace_cell [get_cells $extra] ${size}_ASAP7_75t_SL
      }
      # Then each cell's size alone, once, for a finer step
      set cells [concat [list $port_buffer] $extras]
      foreach cell $cells index [lsearch -all $cells *] {
        foreach size $sizes {
          set trial [lreplace [lindex $best 1] $index $index $size]
          replace_cell [get_cells $cell] ${size}_ASAP7_75t_SL
          set best [better $best $trial $pin $offsets $margin]
        }
        replace_cell [get_cells $cell] [lindex $best 1 $index]_ASAP7_75t_SL
      }
      # Later repairs see one corner or size for setup alone: they leave
      # the chain as sized here
      foreach cell $cells {
        set_dont_touch [get_cells $cell]
      }
      incr changed
      lassign [lindex $best 2] setup hold
      puts [format "link chain %-22s %s; now %s: setup %+.1f, hold %+.1f ps" \
        [$bterm getName] $before [join [lindex $best 1] " + "] $setup $hold]
    }
    puts "link chains: $changed chains sized, $removed hold buffers removed, $inserted put in"
  }
}
