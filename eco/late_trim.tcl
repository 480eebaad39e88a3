# ============================================================================
# late_trim.tcl : surplus hold buffers traded for setup, late revision
# ============================================================================

# R data is registered at its pins by registers clocked about 70 ps before
# the mean, behind hold buffers that the base revision's 424 ps left room
# for. At 518 ps those paths miss setup at SS while hold at FF keeps slack.
# Both corners are loaded. On each end that misses setup at SS, and each
# port path within TRIM_SETUP_TARGET of a miss, hold buffers of its worst
# path come off, largest FF delay first, while the end's hold slack at FF
# covers their delay with TRIM_HOLD_MARGIN left. Sizes and thresholds then take what still misses,
# and a hold repair that sees both corners mends any end past a removed
# buffer.
#
# With both corners loaded the port budgets take another reference register
# than in a session of one corner. In run eco_late_1 this session left R
# data at 0.0 ps and the final report read -13.7 ps (69 ends), where the
# same ends kept 71 ps of hold slack at FF, hence the target above 0 on
# port paths.

# ----------------------------------------------------------------------------
# Both corners, each with the slices' view of its own
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner scene} {SS slow FF fast} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty -corner $scene $lib_dir/fakeram_256x128.lib
  set views [glob -nocomplain $::env(BLOCK_ABSTRACT)/*_${corner}.lib]
  if {![llength $views]} {
    error "no $corner view of the slices in $::env(BLOCK_ABSTRACT)"
  }
  foreach lib $views {
    read_liberty -corner $scene $lib
  }
}
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_fastroute.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set block  [ord::get_db_block]
set out    $::env(REPORT_DIR)
# TRIM_MODE=hold runs only the hold repair that sees both corners, after a
# session of one corner has sized cells for setup (see eco/eco.mk)
set mode   [expr {[info exists ::env(TRIM_MODE)] ? $::env(TRIM_MODE) : "trim"}]
if {$mode ni {trim hold}} {
  error "TRIM_MODE is trim or hold, not $mode"
}
set margin $::env(TRIM_HOLD_MARGIN)
file mkdir $out

# Parasitics as sign-off extracts them, one set for both corners
source $::env(FLOW_SCRIPTS)/extracted.tcl
extract $out/trim_before.spef {slow fast}
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# The final stage times the database by the constraints as written here,
# with the reference registers of the port budgets resolved after the tree
write_sdc $::env(OUT_SDC)

# ----------------------------------------------------------------------------
# Slack of the whole top and of the AXI data ports
# ----------------------------------------------------------------------------
set w_outputs [get_ports {axi_wdata* axi_wstrb* axi_wvalid axi_wlast}]
set r_inputs  [get_ports axi_rdata*]

proc path_slack {kind corner args} {
  set worst ""
  set failing 0
  foreach path_end [sta::find_timing_paths {*}$args -path_delay $kind -corner $corner -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    return "no paths"
  }
  return [format "%.1f ps, %d failing" $worst $failing]
}

proc slack_report {tag} {
  global w_outputs r_inputs
  puts [format "%s trim: setup %.1f ps (slow), hold %.1f ps (fast)" $tag \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
  puts "$tag trim: W outputs setup [path_slack max slow -to $w_outputs] (slow), hold [path_slack min fast -to $w_outputs] (fast)"
  puts "$tag trim: R data setup [path_slack max slow -from $r_inputs] (slow), hold [path_slack min fast -from $r_inputs] (fast)"
}

slack_report before
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $out/trim_setup_before.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out/trim_hold_before.txt

# ----------------------------------------------------------------------------
# Choice of the hold buffers
# ----------------------------------------------------------------------------
# The delay that a buffer adds on the min path: the larger of the rise and
# fall steps of the earliest arrival from the pin before it to its output.
# With both corners loaded the earliest arrival is the fast one.
proc min_arrival {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}
proc step {from to} {
  lassign [min_arrival $from] from_rise from_fall
  lassign [min_arrival $to]   to_rise   to_fall
  expr {max($to_rise - $from_rise, $to_fall - $from_fall)}
}

# Ends that miss setup at SS, and port paths within the target of a miss
proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}
set path_ends {}
if {$mode eq "trim"} {
  set found_ends [sta::find_timing_paths -path_delay max -corner slow -sort_by_slack \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(TRIM_SETUP_TARGET)]
} else {
  set found_ends {}
}
foreach path_end $found_ends {
  set pins [lreverse [[$path_end path] pins]]
  if {[$path_end slack] < 0 || [is_port [lindex $pins 0]] || [is_port [lindex $pins end]]} {
    lappend path_ends $path_end
  }
}
set chosen {}
set removed [dict create]
set estimated_gain 0.0
foreach path_end $path_ends {
  set pins [lreverse [[$path_end path] pins]]
  set budget [expr {[get_property [lindex $pins end] slack_min] - $margin}]
  set previous_output [lindex $pins 0]
  set candidates {}
  foreach pin [lrange $pins 1 end] {
    if {![regexp {^(.+)/(Y|Q|QN)$} [get_full_name $pin] -> inst output]} {
      continue
    }
    if {$output eq "Y" && [string match hold* $inst] &&
        [string match BUF* [[[$block findInst $inst] getMaster] getName]]} {
      set delay [step $previous_output $pin]
      if {[dict exists $removed $inst]} {
        # Taken out for an end before: its delay is gone from this one too
        set budget [expr {$budget - $delay}]
      } else {
        lappend candidates [list $inst $delay]
      }
    }
    set previous_output $pin
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst delay
    if {$delay <= $budget} {
      dict set removed $inst $delay
      lappend chosen $inst
      set budget [expr {$budget - $delay}]
      set estimated_gain [expr {$estimated_gain + $delay}]
    }
  }
}
set chosen [lsort -unique $chosen]
puts [format "trim: %d ends within the target at SS; %d hold buffers chosen, %.1f ps of FF delay" \
  [llength $path_ends] [llength $chosen] $estimated_gain]

if {![llength $chosen]} {
  puts "trim: no hold buffers come off"
}

# ----------------------------------------------------------------------------
# Cells and connections before the change
# ----------------------------------------------------------------------------
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# remove_buffers with no argument would strip every buffer: each name is
# checked to be a hold buffer of the database first
foreach inst $chosen {
  set db_inst [$block findInst $inst]
  if {$db_inst eq "NULL" || ![string match BUF* [[$db_inst getMaster] getName]]} {
    error "$inst is not a buffer of the database"
  }
}

# ----------------------------------------------------------------------------
# Removal, sizing and hold repair
# ----------------------------------------------------------------------------
global_route -start_incremental
if {[llength $chosen]} {
  remove_buffers {*}$chosen
}

if {$mode eq "trim"} {
  # Link inputs into the slices: the base's trim sized each chain to its
  # window and left it dont_touch, and the late repair at FF pads them again
  # for its own hold margin (run eco_late_3: link_tx_ready 8 ps worse than
  # in the base). They are sized here as in the base, and every chain is
  # dont_touch again afterwards.
  source $::env(FLOW_SCRIPTS)/link_chains.tcl
  proc link_chain_cells {} {
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [string match link_* [$bterm getName]]} {
        lappend cells {*}[lindex [link_chains::chain $bterm] 0]
      }
    }
    return $cells
  }
  foreach name [link_chain_cells] {
    unset_dont_touch [get_cells $name]
  }
  link_chains::size link_* $::env(LINK_HOLD_MARGIN)
  foreach name [link_chain_cells] {
    set_dont_touch [get_cells $name]
  }

  repair_timing -setup -setup_margin $::env(TRIM_SETUP_MARGIN) -sequence sizeup,sizedown,swap,vt_swap -verbose
}

# Hold buffers come from the SLVT buffers, as in the FF session
set slower_buffers {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
set_dont_use $slower_buffers
repair_timing -hold -hold_margin $::env(TRIM_REPAIR_MARGIN) -verbose
unset_dont_use $slower_buffers

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports test_mode]

# Unchanged cells are held while new and resized ones are made legal
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
      [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $places $name]} {
    incr added
    continue
  }
  lassign [dict get $places $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set gone 0
foreach name [dict keys $places] {
  if {![dict exists $present $name]} {
    incr gone
  }
}
puts "trim: $added cells added, $gone removed, $resized resized, $moved moved"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $places $inst_name] ||
          [dict get $places $inst_name] ne [list [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "trim: $touched nets to route again"
global_route -end_incremental

detailed_route -output_drc $out/trim_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![file exists $out/trim_route_drc.rpt]} {
  error "detailed route wrote no DRC report"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out/trim_route_drc.rpt]]]
puts "trim: $violations DRC violations after detailed route"

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_db $::env(OUT_DB)
extract $out/trim_after.spef {slow fast}
slack_report after
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $out/trim_setup_after.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out/trim_hold_after.txt
