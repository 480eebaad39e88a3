# ============================================================================
# top_eco_trim.tcl : trade surplus hold padding for setup on the routed top
# ============================================================================

# The ECO repairs setup at SS and then hold at FF, each corner in a session
# of its own. Hold buffers put in before routing, on estimated wires, stay on
# paths with hold slack to spare: the link inputs that enter the slices had
# 24 to 42 ps of hold slack at FF on sign-off's parasitics while setup at SS
# missed by up to 71 ps (run top_route_1). A hold buffer costs about 2.6
# times its FF delay at SS. This session loads both corners and, on each end
# that misses setup at SS, removes hold buffers on its worst path whose FF
# delay the end's hold slack at FF covers with a margin left over. Sizes
# and thresholds then take what still misses, and a hold repair that sees
# both corners mends any end past a removed buffer.

# Both corners in one session, each with the slices' view of its own; the
# files are those of read_corner.tcl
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
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/top_fastroute.tcl

set block  [ord::get_db_block]
set out    $::env(REPORT_DIR)
set margin $::env(TRIM_HOLD_MARGIN)
file mkdir $out

# One set of extraction rules serves both corners, extracted as sign-off does
source [file dirname [info script]]/extracted.tcl
extract $out/trim_before.spef {slow fast}

# The port budgets count from a register near the mean clock arrival, which
# the constraints choose as they are read: with the extracted wires, as
# sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

proc slack_report {tag} {
  puts [format "%s trim: setup %.1f ps (slow), hold %.1f ps (fast)" $tag \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}

slack_report before
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $out/trim_setup_before.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out/trim_hold_before.txt

# ----------------------------------------------------------------------------
# Choice of the buffers
# ----------------------------------------------------------------------------
# The delay that a buffer adds on the min path: the larger of the rise and
# fall steps of the earliest arrival from the pin before it on the path to
# its output. With both corners loaded the earliest arrival is the fast one.
proc min_arrival {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}
proc step {from to} {
  lassign [min_arrival $from] from_rise from_fall
  lassign [min_arrival $to]   to_rise   to_fall
  expr {max($to_rise - $from_rise, $to_fall - $from_fall)}
}

# Every end that misses setup at SS, worst first, as the session of SS alone
# listed them (top_setup_ends.tcl); this session's slow reading of the ports
# is not used to choose
set path_ends {}
set handle [open $::env(SETUP_ENDS)]
foreach line [split [string trim [read $handle]] \n] {
  set name [lindex [split $line \t] 0]
  if {$name eq ""} {
    continue
  }
  set object [get_ports -quiet $name]
  if {![llength $object]} {
    set object [get_pins -quiet $name]
  }
  if {![llength $object]} {
    error "end $name of $::env(SETUP_ENDS) is not in the database"
  }
  lappend path_ends {*}[sta::find_timing_paths -path_delay max -corner slow -to $object \
                          -group_path_count 1 -endpoint_path_count 1]
}
close $handle
set chosen {}
set removed [dict create]
set ends 0
set estimated_gain 0.0
foreach path_end $path_ends {
  # Pins from the start to the end: the start point, then each cell's input
  # and output
  set pins [lreverse [[$path_end path] pins]]
  set end  [lindex $pins end]
  incr ends
  set budget [expr {[get_property $end slack_min] - $margin}]
  set previous_output [lindex $pins 0]
  set candidates {}
  foreach pin [lrange $pins 1 end] {
    if {![regexp {^(.+)/(Y|Q|QN)$} [get_full_name $pin] -> inst output]} {
      continue
    }
    # Hold delay cells (HB*) stay: remove_buffers takes buffers only
    if {$output eq "Y" && [string match hold* $inst]
        && [string match BUF* [[[$block findInst $inst] getMaster] getName]]} {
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
  # Largest FF delay first, while the end's hold slack covers it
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
puts [format "trim: %d ends miss setup at SS; %d hold buffers chosen, %.1f ps of FF delay" \
  $ends [llength $chosen] $estimated_gain]

if {![llength $chosen]} {
  puts "nothing to trim, the database is kept as it is"
  write_db $::env(OUT_DB)
  exit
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
global_route -start_incremental
remove_buffers {*}$chosen

# Link inputs into the slices that still miss: one port buffer, sized
source [file dirname [info script]]/link_chains.tcl
link_chains::size link_* $::env(LINK_HOLD_MARGIN)

# What still misses setup at SS is mended by sizes and thresholds alone, the
# input buffers chiefly; both corners are seen (run top_route_1: 10 cells
# took the last 18.7 ps)
repair_timing -setup -setup_margin $::env(TRIM_SETUP_MARGIN) -sequence sizeup,sizedown,swap,vt_swap -verbose

# An end past a removed buffer on another branch may now miss hold: the
# repair sees both corners and puts no buffer where SS setup would miss
# Hold buffers are SLVT, as in the ECO's FF session (see top_eco.tcl)
set_dont_use {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(TRIM_REPAIR_MARGIN) -verbose
unset_dont_use {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}

# Smaller drivers must keep the slew margin of the first ECO session, on
# the test_mode nets too (see top_eco.tcl)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports test_mode]
detailed_placement

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {(![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])
      && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "trim: $touched nets to route again"
global_route -end_incremental

detailed_route -output_drc $out/trim_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "trim: [check_antennas -report_file $out/trim_antennas.log] antenna violations"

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
