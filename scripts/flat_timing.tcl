# ============================================================================
# flat_timing.tcl : top and slices timed flat, one corner and mode
# ============================================================================

set corner $::env(CORNER_NAME)
source $::env(ROOT)/flow/scripts/read_corner.tcl
set out_dir $::env(OUT_DIR)

proc give_up {text} {
  puts "FLAT FAIL: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# One level: netlist and parasitics
# ----------------------------------------------------------------------------
# A routed level brings its extracted SPEF. Otherwise the parasitics are
# estimated from the placement and written out for the flat run.
if {[info exists ::env(LEVEL_DB)]} {
  read_db $::env(LEVEL_DB)
  set level [[ord::get_db_block] getName]

  # Taps, fillers and decaps carry no timing
  set physical {}
  foreach master [[ord::get_db_block] getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out_dir/$level.v
  if {[info exists ::env(LEVEL_SPEF)] && $::env(LEVEL_SPEF) ne "" && ![file exists $::env(LEVEL_SPEF)]} {
    give_up "the routed $level has no $::env(LEVEL_SPEF)"
  }
  if {[info exists ::env(LEVEL_SPEF)] && [file exists $::env(LEVEL_SPEF)]} {
    file copy -force $::env(LEVEL_SPEF) $out_dir/$level.spef
    puts "$level: extracted parasitics"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $out_dir/$level.spef
    puts "$level: parasitics estimated from placement"
  }
  if {![file exists $out_dir/$level.spef]} {
    give_up "no parasitics written for $level"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Link the top with the slice netlist
# ----------------------------------------------------------------------------
set mode $::env(MODE)
foreach file [list $out_dir/a2a_port_slice.v $out_dir/greenling_a2a.v \
                   $out_dir/a2a_port_slice.spef $out_dir/greenling_a2a.spef] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
read_verilog $out_dir/a2a_port_slice.v
read_verilog $out_dir/greenling_a2a.v
if {[catch {link_design greenling_a2a} message]} {
  give_up "the netlists do not link: $message"
}

set slices [get_cells -filter "ref_name == a2a_port_slice" *]
if {[llength $slices] != 8} {
  give_up "[llength $slices] slice instances linked, 8 expected"
}
foreach slice $slices {
  if {[llength [get_cells [get_full_name $slice]/*]] == 0} {
    give_up "[get_full_name $slice] links to an empty box"
  }
}
foreach slice $slices {
  if {[catch {read_spef -path [get_full_name $slice] $out_dir/a2a_port_slice.spef} message]} {
    give_up "slice parasitics on [get_full_name $slice]: $message"
  }
}
if {[catch {read_spef $out_dir/greenling_a2a.spef} message]} {
  give_up "top parasitics: $message"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival once the tree
# is built, as in sign-off. Sign-off times the top on the slices' views, so
# its mean is that of the top's own registers. Flat, the 63,000 registers
# inside the slices would outweigh the top's 6,400 and move the reference
# (run top_route_3: a slice register 34 ps earlier than the top's reference
# took 34 of the 57 ps between the two readings of link_tx_data). The
# reference is therefore chosen among the top's own registers: the one
# whose clock arrival lies nearest their mean at every corner loaded.
proc top_level_mean_arrival {clock} {
  set top {}
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      if {[string first / [get_full_name [$pin instance]]] < 0} {
        dict set top $scene $pin $time
      }
    }
  }
  if {[dict size $top] == 0} {
    if {$::clock_tree_built} {
      give_up "no register of the top level is clocked by $clock"
    }
    return [list -clock $clock]
  }
  set gaps {}
  dict for {scene pins} $top {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {pin time} $pins {
      set gap [expr {abs($time - $mean)}]
      if {![dict exists $gaps $pin] || $gap > [dict get $gaps $pin]} {
        dict set gaps $pin $gap
      }
    }
  }
  set ranked [lmap {pin gap} $gaps {list $gap [get_full_name $pin] $pin}]
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "reference register of %s: %s" [get_name [get_clocks $clock]] [lindex $reference 1]]
  list -clock $clock -reference_pin [lindex $reference 2]
}

set ::clock_tree_built $::env(CLOCK_TREE)
# The base revision's constraints, or those of SDC_DIR (the late revision's)
set sdc_file $::env(SDC_DIR)/greenling_a2a.$mode.sdc
if {![file exists $sdc_file]} {
  give_up "$sdc_file is missing"
}
puts "constraints: $sdc_file"
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set calls [regsub -all {\[at_mean_arrival } $sdc_text {[top_level_mean_arrival } sdc_text]
if {$calls == 0} {
  give_up "the $mode constraints name no at_mean_arrival reference"
}
set handle [open $out_dir/greenling_a2a.$mode.sdc w]
puts -nonewline $handle $sdc_text
close $handle
read_sdc $out_dir/greenling_a2a.$mode.sdc

# The slice's own constraints derate its typical-only banks; the top's
# constraints never see a bank, so the derate is repeated here.
set banks [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $banks
set_timing_derate -cell_delay -late  1.10 $banks

if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set endpoints [llength [sta::endpoints]]
if {$endpoints == 0} {
  give_up "no endpoint to time in $mode at $corner"
}
set results {}
set violations {}
foreach {side sta_side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $sta_side]
  if {$worst > 1e20 || $worst < -1e20} {
    give_up "$side is untimed in $mode at $corner"
  }
  set wns [sta::time_sta_ui $worst]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $sta_side]]
  set failing [sta::endpoint_violation_count $sta_side]
  lappend results [list $side $wns $tns $failing]
  report_checks -path_delay $sta_side -group_path_count 5 -format end \
    > $out_dir/${mode}_${corner}_${side}.rpt
  report_checks -path_delay $sta_side -fields {fanout cap slew} -digits 1 \
    >> $out_dir/${mode}_${corner}_${side}.rpt

  # Setup is judged at the slow corner only, hold at both
  if {$failing > 0 && ($side eq "hold" || $corner eq "SS")} {
    lappend violations "$side in $mode at $corner"
  }
}

foreach result $results {
  lassign $result side wns tns failing
  puts [format "FLAT %-5s %-2s %-5s worst %8.1f ps  TNS %10.1f ps  %6d failing endpoints" \
    $mode $corner $side $wns $tns $failing]
}
puts "flat timing: $mode at $corner, $endpoints endpoints"
if {[llength $violations] > 0} {
  puts "FLAT FAIL: [join $violations {, }]"
  exit 1
}
puts "FLAT PASS: $mode at $corner"
