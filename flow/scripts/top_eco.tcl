# ============================================================================
# top_eco.tcl : timing ECO on the routed top
# ============================================================================

# ----------------------------------------------------------------------------
# One corner, extracted
# ----------------------------------------------------------------------------
# Each corner is repaired in a session of its own, as sign-off times it. The
# slices enter by their routed view of the same corner.
source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/top_fastroute.tcl

# The platform's barred cells: the xp and x1p sizes, scan flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set block  [ord::get_db_block]
set corner $::env(CORNER_NAME)
set out    $::env(REPORT_DIR)
file mkdir $out

# Parasitics as sign-off extracts them
source [file dirname [info script]]/extracted.tcl

extract $out/before_$corner.spef

# The port budgets count from a register near the mean clock arrival, which
# the constraints choose as they are read: with the extracted wires, as
# sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_before_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_before_$corner.txt
puts [format "before ECO at %s: setup %.1f ps, hold %.1f ps" $corner $setup_before $hold_before]

# The constraints hold test_mode at 0, and timing then carries no transition
# along its nets, so the slew repair reads them at a default of about 35 ps;
# sign-off judges their slew all the same (run top_route_3: six pins behind
# the inverted test_mode at 0.329 ns against 0.32). Slews are read and
# repaired with test_mode free, and the constant is set again for timing.
proc slew_violations {} {
  unset_case_analysis [get_ports test_mode]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}
set slews_before [slew_violations]
puts "before ECO at $corner: $slews_before slew violations with test_mode free"

if {$setup_before >= 0 && $hold_before >= $::env(HOLD_SLACK_MARGIN) && $slews_before == 0} {
  puts "nothing to repair, the database is kept as it is"
  write_db $::env(OUT_DB)
  exit
}

# ----------------------------------------------------------------------------
# Cells and connections before the repair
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

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
global_route -start_incremental

# Sign-off's extraction read slews up to 0.3245 ns against 0.32 at SS on
# nets that this session had left just under the limit (run top_route_2)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports test_mode]
# Hold buffers come from the SLVT buffers. Their delay at SS is 1.6 to 1.7
# times that at FF, against 1.9 to 2.0 for RVT (the kit's Liberty at 1 fF),
# so a hold buffer costs less of the setup at SS. Run top_route_4: two RVT
# BUFx4 hold buffers (41 ps each at SS) on link_rx_data inputs into the
# slices left setup at SS 7.3 ps short on 163 ends.
proc hold_buffers_slvt {on} {
  set others {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
  if {$on} {
    set_dont_use $others
  } else {
    unset_dont_use $others
  }
}
if {$corner eq "FF"} {
  hold_buffers_slvt 1
}
# Repair prices period as the slice's ECO does: at the default price the
# last session left one link input 0.8 ps short with its port buffer
# unsized (run top_route_14)
source $::env(LAYOUT_HOOKS)
eco_repair_settings
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
if {$corner eq "FF"} {
  hold_buffers_slvt 0
}
detailed_placement

# Nets whose pins changed, moved or are new lose their wires and are routed again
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
puts "ECO: $touched nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route of the touched nets, antennas, fillers
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/eco_route_drc_$corner.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "ECO: [check_antennas -report_file $out/eco_antennas_$corner.log] antenna violations"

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
extract $out/after_$corner.spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_after_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_after_$corner.txt
puts [format "after ECO at %s: setup %.1f ps, hold %.1f ps, %d slew violations with test_mode free" \
  $corner [worst_slack -max] [worst_slack -min] [slew_violations]]
