# ============================================================================
# late_repair.tcl : timing repair of the late revision, one corner
# ============================================================================

# ----------------------------------------------------------------------------
# One corner, extracted
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_SCRIPTS)/read_corner.tcl
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_fastroute.tcl

# The platform's barred cells: the xp and x1p sizes, scan flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set block  [ord::get_db_block]
set corner $::env(CORNER_NAME)
set margin $::env(HOLD_SLACK_MARGIN)
set out    $::env(REPORT_DIR)
file mkdir $out

# Parasitics as sign-off extracts them
source $::env(FLOW_SCRIPTS)/extracted.tcl
extract $out/before_$corner.spef

# The port budgets count from a register near the mean clock arrival, which
# the constraints choose once the extracted wires are read
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack of the whole top and of the AXI data ports
# ----------------------------------------------------------------------------
set w_outputs [get_ports {axi_wdata* axi_wstrb* axi_wvalid axi_wlast}]
set w_inputs  [get_ports axi_wready]
set r_inputs  [get_ports axi_rdata*]

# Worst slack in ps and failing ends of the paths that the options select
proc path_slack {kind args} {
  set worst ""
  set failing 0
  foreach path_end [sta::find_timing_paths {*}$args -path_delay $kind -sort_by_slack \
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

proc timing_summary {tag} {
  global corner w_outputs w_inputs r_inputs
  puts [format "%s ECO at %s: setup %.1f ps, hold %.1f ps" $tag $corner [worst_slack -max] [worst_slack -min]]
  puts "$tag ECO at $corner: W outputs setup [path_slack max -to $w_outputs], hold [path_slack min -to $w_outputs]"
  puts "$tag ECO at $corner: W ready setup [path_slack max -from $w_inputs], hold [path_slack min -from $w_inputs]"
  puts "$tag ECO at $corner: R data setup [path_slack max -from $r_inputs], hold [path_slack min -from $r_inputs]"
}

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
timing_summary before
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_before_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_before_$corner.txt
report_checks -path_delay max -to $w_outputs -group_path_count 10 -digits 1 > $out/w_setup_before_$corner.txt
report_checks -path_delay max -from $r_inputs -group_path_count 10 -digits 1 > $out/r_setup_before_$corner.txt

# The constraints hold test_mode at 0, so timing carries no transition along
# its nets and the slew repair would read them at a default. Slews are read
# and repaired with test_mode free, and the constant is set again for timing.
proc slew_violations {} {
  unset_case_analysis [get_ports test_mode]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}
set slews_before [slew_violations]
puts "before ECO at $corner: $slews_before slew violations with test_mode free"

if {$setup_before >= 0 && $hold_before >= $margin && $slews_before == 0} {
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

# The W output registers keep their places: the register that launches each
# W output, found back through the buffers and inverters before its pin
proc launching_register {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

set w_registers [dict create]
foreach port $w_outputs {
  set register [launching_register [$block findBTerm [get_full_name $port]]]
  if {$register ne "NULL"} {
    dict set w_registers [$register getName] $register
  }
}
puts "W output registers: [dict size $w_registers]"
if {![dict size $w_registers]} {
  error "no W output register found behind the W ports"
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
global_route -start_incremental

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports test_mode]

# Hold buffers at FF come from the SLVT buffers, whose delay at SS is a
# smaller multiple of their delay at FF than that of RVT and LVT buffers
set slower_buffers {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
if {$corner eq "FF"} {
  set_dont_use $slower_buffers
}
repair_timing -setup -hold -hold_margin $margin -repair_tns 100 -verbose
if {$corner eq "FF"} {
  unset_dont_use $slower_buffers
}

# The setup repair gains nothing on the W outputs, whose repeaters were laid
# for the south edge (run eco_late_1: -84.5 ps before and after it). Every
# cell on a W output path with less than W_SETUP_MARGIN of slack, from the
# register on, is taken to SLVT and then a size up, round by round, until
# the paths meet or nothing is left to change. Sizes and thresholds keep
# each cell where it stands. The margin covers the wires that the detailed
# route lays after this estimate (run eco_late_1: 0.1 ps here, -2.1 ps once
# extracted).
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f}
proc stronger {master} {
  global buffer_sizes
  if {![regexp {^(SDFHx1|INVx[0-9]+|BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  if {$vt ne "SL"} {
    return ${base}_ASAP7_75t_SL
  }
  set index [lsearch $buffer_sizes $base]
  if {$index >= 0 && $index + 1 < [llength $buffer_sizes]} {
    return [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_SL
  }
  if {[regexp {^INVx([0-9]+)$} $base -> drive] && $drive < 4} {
    return INVx[expr {$drive + 1}]_ASAP7_75t_SL
  }
  return ""
}

if {$corner eq "SS"} {
  for {set round 1} {$round <= 4} {incr round} {
    set swaps 0
    foreach path_end [sta::find_timing_paths -to $w_outputs -path_delay max -sort_by_slack \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(W_SETUP_MARGIN)] {
      set launched 0
      foreach pin [lreverse [[$path_end path] pins]] {
        set pin_name [get_full_name $pin]
        if {[regexp {^(.+)/(Q|QN)$} $pin_name -> inst]} {
          set launched 1
        } elseif {!$launched || ![regexp {^(.+)/Y$} $pin_name -> inst]} {
          continue
        }
        set master [stronger [[[$block findInst $inst] getMaster] getName]]
        if {$master ne "" && [[ord::get_db] findMaster $master] ne "NULL"} {
          replace_cell [get_cells $inst] [get_lib_cells */$master]
          incr swaps
        }
      }
    }
    puts "W outputs, round $round: $swaps cells changed, setup [path_slack max -to $w_outputs]"
    if {$swaps == 0} {
      break
    }
  }
}

# Only new and resized cells are made legal. Every unchanged cell and every
# W output register is held, so that the count of moved cells stays that of
# the repair and the W registers stay where the base revision put them.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  set unchanged [expr {[dict exists $places $name] &&
    [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
  if {$unchanged || [dict exists $w_registers $name]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Cells added, removed, resized and moved
# ----------------------------------------------------------------------------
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
set removed 0
foreach name [dict keys $places] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts "ECO at $corner: $added cells added, $removed removed, $resized resized, $moved moved"

# ----------------------------------------------------------------------------
# Incremental route of the touched nets
# ----------------------------------------------------------------------------
# Nets whose pins changed, moved or are new lose their wires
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
puts "ECO at $corner: $touched nets to route again"
global_route -end_incremental

detailed_route -output_drc $out/eco_route_drc_$corner.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![file exists $out/eco_route_drc_$corner.rpt]} {
  error "detailed route wrote no DRC report"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out/eco_route_drc_$corner.rpt]]]
puts "ECO at $corner: $violations DRC violations after detailed route"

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
timing_summary after
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_after_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_after_$corner.txt
report_checks -path_delay max -to $w_outputs -group_path_count 10 -digits 1 > $out/w_setup_after_$corner.txt
report_checks -path_delay max -from $r_inputs -group_path_count 10 -digits 1 > $out/r_setup_after_$corner.txt
puts "after ECO at $corner: [slew_violations] slew violations with test_mode free"
