# ============================================================================
# top_post_cts.tcl : slice clock taps, port budgets, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc rise_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  expr {$value eq "" ? 1e9 : $value}
}

proc rise_slew {pin_name} {
  set value [get_property [get_pins $pin_name] slew_max_rise]
  expr {$value eq "" ? 0.0 : $value}
}

# Table of the rising clock tree path of the slice's clock pin, as
# {slews delays}, from the Liberty view of the routed slice
proc slice_clock_table {lib_file timing_type} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk_core")} $text]
  set arc   [string first "timing_type : $timing_type;" $text $start]
  if {$start < 0 || $arc < 0} {
    error "no $timing_type arc on clk_core in $lib_file"
  }
  if {![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "no rising $timing_type table on clk_core in $lib_file"
  }
  set slews {0}
  if {$template ne "scalar"} {
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]*)"\)} $text -> index
    set slews [split $index ,]
  }
  list $slews [split $values ,]
}

proc interpolate {table x} {
  lassign $table xs ys
  if {[llength $xs] == 1 || $x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1 || $i == [llength $xs] - 1} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Arrival of the slice's registers: pin arrival plus the insertion delay at
# the pin's slew
proc slice_register_arrival {slice_name} {
  set pin_name $slice_name/clk_core
  expr {[rise_arrival $pin_name] + [interpolate $::slice_insertion [rise_slew $pin_name]]}
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Clock pins of the registers that a port meets through buffers and inverters
proc registers_at {bterm} {
  set registers {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
          lappend registers [$inst getName]/CLK
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set through [$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]]
          if {[$through getNet] ne "NULL"} {
            lappend next_nets [$through getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return $registers
}

proc mean_arrival {pin_names} {
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr {$total + [rise_arrival $pin_name]}]
  }
  expr {$total / [llength $pin_names]}
}

proc spread {pin_names reference} {
  set low 1e9
  set high -1e9
  foreach pin_name $pin_names {
    set offset [expr {[rise_arrival $pin_name] - $reference}]
    set low  [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  list $low $high
}

# The buffer stands 3 um below the pin, in the strip
proc tap_slice {pin net index cell} {
  $pin connect $net
  lassign [center_of [$pin getBBox]] x y
  set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 3.0}]]
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  insert_buffer -buffer_cell $cell -load_pins [list [get_pins $pin_name]] \
    -location $location -buffer_name slice_clock_tap_$index -net_name slice_clock_$index
}

proc untap_slice {pin buffer} {
  set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set tap_net [$pin getNet]
  $pin disconnect
  [$buffer_inst findITerm A] disconnect
  [$buffer_inst findITerm Y] disconnect
  odb::dbInst_destroy $buffer_inst
  odb::dbNet_destroy $tap_net
}

# ----------------------------------------------------------------------------
# W lane clock-gate enables, copied to the gates that the tree builder moved
# ----------------------------------------------------------------------------
source [file dirname [info script]]/top_enable_clones.tcl
clone_lane_enables axi_wready {u_axi_tracker.g_lane*.u_data_gate.u_icg}
detailed_placement

# ----------------------------------------------------------------------------
# Slice registers against the top's
# ----------------------------------------------------------------------------
set ::slice_insertion [slice_clock_table $::env(SLICE_ABSTRACT)/a2a_port_slice_SS.lib max_clock_tree_path]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_registers [register_clock_pins clk_core]
set register_mean  [mean_arrival $core_registers]
puts [format "register mean clock arrival %.1f ps over %d registers" $register_mean [llength $core_registers]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "expected eight slices, found [llength $slices]"
}

set tolerance $::env(SLICE_CLOCK_TOLERANCE)
set missed {}
set tree_net_of {}
foreach slice_name $slices {
  dict set tree_net_of $slice_name [[[$block findInst $slice_name] findITerm clk_core] getNet]
  set offset [expr {[slice_register_arrival $slice_name] - $register_mean}]
  puts [format "slice tree %-9s registers %+6.1f ps from the mean" $slice_name $offset]
  if {abs($offset) > $tolerance} {
    lappend missed $slice_name
  }
}

# ----------------------------------------------------------------------------
# Ungated nets of the tree, with the arrival at their drivers
# ----------------------------------------------------------------------------
# The walk goes down from the clock port through buffers, and through pairs
# of inverters, and stops at clock gates, so no slice lands behind an enable.
proc tree_nets {block} {
  set root [[$block findBTerm clk_core] getNet]
  set nets {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set flip 0
      } elseif {[string match INV* $master]} {
        set flip 1
      } else {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set parity [expr {$inverted ^ $flip}]
      lappend queue [list $next $parity]
      if {!$parity} {
        lappend nets [list $next [rise_arrival [$inst getName]/Y] [center_of [$inst getBBox]]]
      }
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Slices that the tree missed, tapped again
# ----------------------------------------------------------------------------
# Each such slice gets a buffer of its own below its clock pin. Nets within
# reach whose driver switches 10 to 150 ps before the pin's target are tried,
# those nearest 40 ps before it first and forty at most, each with every size
# of SLICE_TAP_BUFFERS, and the pair that brings the slice's registers
# nearest the top's mean is kept, unless the pin's own net of the tree does
# better. Where no net switches early enough, the earliest within reach are
# tried. The sizes tune the tap's delay between the nets: with one size and
# ten nets, slice 2 ended 12.8 ps early and a link input into it missed
# setup by 0.6 ps, and slice 0, 8.1 ps early on the tree, ended 15.6 ps late
# on its tap, which left one of its input registers 1.4 ps less hold in flat
# timing than its own check gives (run top_route_14).
set reach [ord::microns_to_dbu $::env(SLICE_TAP_REACH)]
set index 0
foreach slice_name $missed {
  set nets [tree_nets $block]
  set pin [[$block findInst $slice_name] findITerm clk_core]
  $pin disconnect
  lassign [center_of [$pin getBBox]] pin_x pin_y
  set target [expr {$register_mean - [interpolate $::slice_insertion 20.0]}]

  set early {}
  set near  {}
  foreach tree_net $nets {
    lassign $tree_net net arrival location
    lassign $location x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      continue
    }
    lappend near [list $arrival $net]
    if {$arrival >= $target - 150 && $arrival <= $target - 10} {
      lappend early [list [expr {abs($arrival - ($target - 40))}] $net]
    }
  }
  if {[llength $early] > 0} {
    set tries [lrange [lsort -real -index 0 $early] 0 39]
  } elseif {[llength $near] > 0} {
    puts "slice tap $slice_name: no net within reach switches by [format %.1f [expr {$target - 10}]] ps"
    set tries [lrange [lsort -real -index 0 $near] 0 39]
  } else {
    error "no clock net within $::env(SLICE_TAP_REACH) um of $slice_name/clk_core"
  }

  # The pin's own net stands as the first choice, so a tap is kept only
  # where it lands nearer the mean
  set tree_net  [dict get $tree_net_of $slice_name]
  $pin connect $tree_net
  estimate_parasitics -placement
  set best_net  $tree_net
  set best_cell ""
  set best_miss [expr {abs([slice_register_arrival $slice_name] - $register_mean)}]
  $pin disconnect
  foreach try $tries {
    set net [lindex $try 1]
    foreach cell $::env(SLICE_TAP_BUFFERS) {
      set buffer [tap_slice $pin $net $index $cell]
      estimate_parasitics -placement
      set miss [expr {abs([slice_register_arrival $slice_name] - $register_mean)}]
      untap_slice $pin $buffer
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_net  $net
        set best_cell $cell
      }
    }
  }
  if {$best_cell eq ""} {
    $pin connect $tree_net
    estimate_parasitics -placement
    puts [format "slice tap %-9s none nearer than the tree's own net, registers %+6.1f ps from the mean" \
      $slice_name [expr {[slice_register_arrival $slice_name] - $register_mean}]]
    continue
  }
  set_dont_touch [tap_slice $pin $best_net $index $best_cell]
  estimate_parasitics -placement
  puts [format "slice tap %-9s on %-24s %-21s registers %+6.1f ps from the mean" $slice_name [$best_net getName] \
    $best_cell [expr {[slice_register_arrival $slice_name] - $register_mean}]]
  incr index
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------
# The flow drops SDC_FILE after floorplan, so the constraints come by a name
# of their own
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold buffers come from the SLVT buffers: their delay at SS is 1.6 to 1.9
# times that at FF, against 2.5 for the RVT BUFx2 that the repair took
# before (top_route_6: three on a link_rx_data input into u_slice6 took
# 34 ps at FF and 84 ps at SS, and setup missed by 4.8 ps)
set other_buffers {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
set_dont_use $other_buffers
repair_timing_helper
unset_dont_use $other_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set register_mean [mean_arrival $core_registers]
puts [format "register mean clock arrival after repair %.1f ps" $register_mean]
foreach slice_name $slices {
  set pin_name $slice_name/clk_core
  puts [format "slice clock %-9s pin %6.1f ps  slew %5.1f ps  registers %+6.1f ps from the mean" \
    $slice_name [rise_arrival $pin_name] [rise_slew $pin_name] \
    [expr {[slice_register_arrival $slice_name] - $register_mean}]]
}

# R data is captured and W data launched by registers at the pins, so both
# groups must hang on the core tree near its mean
set read_registers  {}
set write_registers {}
foreach bterm [$block getBTerms] {
  if {[string match {axi_rdata*} [$bterm getName]]} {
    lappend read_registers {*}[registers_at $bterm]
  } elseif {[string match {axi_wdata*} [$bterm getName]]} {
    lappend write_registers {*}[registers_at $bterm]
  }
}
foreach {group pins} [list "R input" [lsort -unique $read_registers] "W output" [lsort -unique $write_registers]] {
  if {[llength $pins] == 0} {
    error "no $group registers found on the clock tree"
  }
  lassign [spread $pins $register_mean] low high
  puts [format "port registers %-8s %5d  %+6.1f to %+6.1f ps from the mean" $group [llength $pins] $low $high]
}
puts [format "after tree repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
