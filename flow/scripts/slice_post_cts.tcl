# ============================================================================
# slice_post_cts.tcl : early bank taps, port budgets, repair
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

# The buffer stands 3 um from the pin, on the logic side of the bank
proc tap_bank {pin net index} {
  $pin connect $net
  lassign [center_of [$pin getBBox]] x y
  set core [[ord::get_db_block] getCoreArea]
  set side [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 3.0 : -3.0}]
  set location [list [expr {[ord::dbu_to_microns $x] + $side}] [ord::dbu_to_microns $y]]
  set buffer [insert_buffer -buffer_cell $::env(BANK_CLOCK_BUFFER) -load_pins [list [get_pins [bank_pin_name $pin]]] \
    -location $location -buffer_name bank_clock_tap_$index -net_name bank_clock_$index]
  return $buffer
}

proc untap_bank {pin buffer} {
  set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set tap_net [$pin getNet]
  $pin disconnect
  [$buffer_inst findITerm A] disconnect
  [$buffer_inst findITerm Y] disconnect
  odb::dbInst_destroy $buffer_inst
  odb::dbNet_destroy $tap_net
}

proc bank_pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Mean clock arrival at the registers
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set total [expr {$total + [rise_arrival [$inst getName]/CLK]}]
  incr count
}
set register_mean [expr {$total / $count}]
set bank_target   [expr {$register_mean - $::env(BANK_CLOCK_EARLY)}]

# ----------------------------------------------------------------------------
# Ungated nets of the tree, with the arrival at their drivers
# ----------------------------------------------------------------------------
# The walk goes down from the clock port through buffers, and through pairs
# of inverters, and stops at clock gates, so no bank lands behind an enable.
set root [[$block findBTerm clk_core] getNet]
set tree_nets {}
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
    set output [$inst findITerm Y]
    set next [$output getNet]
    if {$next eq "NULL"} {
      continue
    }
    set parity [expr {$inverted ^ $flip}]
    lappend queue [list $next $parity]
    if {!$parity} {
      lappend tree_nets [list $next [rise_arrival [$inst getName]/Y] [center_of [$inst getBBox]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Bank clock pins tapped early
# ----------------------------------------------------------------------------
# A bank clock pin loads 25 fF, as much as fifty flops, so each bank gets a
# buffer of its own on the tree net. The buffer and its wire add 70 to 100 ps
# at the slow corner, so nets within 150 um whose driver switches 20 to 160 ps
# before the target are tried, nearest first and twelve at most, and the one
# that brings the pin nearest the target is kept.
set reach [ord::microns_to_dbu 150]
set tap_report {}
set index 0
foreach bank_name $::bank_clock_pins {
  set bank [$block findInst $bank_name]
  set pin  [$bank findITerm clk]
  lassign [center_of [$pin getBBox]] pin_x pin_y

  set candidates {}
  foreach tree_net $tree_nets {
    lassign $tree_net net arrival location
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$arrival > $bank_target - 20 || $arrival < $bank_target - 160 || $distance > $reach} {
      continue
    }
    lappend candidates [list $distance $net]
  }
  if {[llength $candidates] == 0} {
    error "no clock net within 150 um switches near [format %.1f $bank_target] ps for $bank_name"
  }

  set best_net  ""
  set best_miss 1e9
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 11] {
    set net [lindex $candidate 1]
    set buffer [tap_bank $pin $net $index]
    estimate_parasitics -placement
    set miss [expr {abs([rise_arrival $bank_name/clk] - $bank_target)}]
    untap_bank $pin $buffer
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_net  $net
    }
  }
  set_dont_touch [tap_bank $pin $best_net $index]
  estimate_parasitics -placement
  lappend tap_report [format "%-36s %-28s %7.1f ps" $bank_name [$best_net getName] \
    [expr {[rise_arrival $bank_name/clk] - $register_mean}]]
  incr index
}
puts [format "register mean clock arrival %.1f ps" $register_mean]
foreach line $tap_report {
  puts "bank tap $line"
}

# ----------------------------------------------------------------------------
# Scan output buffers
# ----------------------------------------------------------------------------
# The stitch joins each scan output to its chain's last flop, and the port
# needs a buffer of its own, as every port that switches does
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set chain_net [$bterm getNet]
  set buffered 0
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [center_of $pin_box] x y
  $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 1.08]}]
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------
# The flow drops SDC_FILE after floorplan, so the constraints come by a name
# of their own
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "after tree repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
