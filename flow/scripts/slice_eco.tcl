# ============================================================================
# slice_eco.tcl : timing ECO on the routed slice
# ============================================================================

# ----------------------------------------------------------------------------
# One corner, extracted
# ----------------------------------------------------------------------------
# Each corner is repaired in a session of its own, as sign-off times it. With
# both loaded, the port budgets took one reference pin for both corners, and
# hold at FF read 5 ps better than alone.
source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's barred cells: the xp and x1p sizes, scan flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set block [ord::get_db_block]
set out   $::env(REPORT_DIR)
file mkdir $out

# Parasitics as sign-off extracts them
source [file dirname [info script]]/extracted.tcl

extract $out/before_$::env(CORNER_NAME).spef

# The port budgets count from a register near the mean clock arrival, which
# the constraints choose as they are read. Read before the parasitics, they
# took a register whose early arrival was 4 ps later than sign-off's, and
# hold at the slice's pin registers read 5 ps better (run slice_route_4).
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_before_$::env(CORNER_NAME).txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_before_$::env(CORNER_NAME).txt
puts [format "before ECO at %s: setup %.1f ps, hold %.1f ps" $::env(CORNER_NAME) $setup_before $hold_before]

# The FF session always runs, for the link_tx_ready branches below
if {$setup_before >= $::env(SETUP_SLACK_MARGIN) && $hold_before >= 0 && $::env(CORNER_NAME) ne "FF"} {
  puts "nothing to repair, the database is kept as it is"
  write_db $::env(OUT_DB)
  exit
}

# ----------------------------------------------------------------------------
# Cells and connections before the repair
# ----------------------------------------------------------------------------
proc center_of_inst {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
# Hold is repaired only where it fails, because padding ends that meet it
# costs setup at the other corner, which this session does not see
source $::env(LAYOUT_HOOKS)
eco_repair_settings
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose \
  {*}[hold_repair_options]

# ----------------------------------------------------------------------------
# Registers that still miss setup, at SS
# ----------------------------------------------------------------------------
# The repair leaves registers as they are. Where an end is still below
# SWAP_BELOW (ps), its register, or for an output the register that launches
# it, takes the SLVT cell of its own size, whose setup time and
# clock-to-output delay are shorter. A slice input whose register's clock
# came 44 ps before the mean missed by 2.8 ps with every gate before it SLVT,
# and met with an SLVT register (run slice_route_8). The first session swaps
# only where an end misses: there 135 swaps of ends short of 2 ps moved the
# register that the budgets count from, and the budgets with it, by 5 ps.
# A register behind nothing but its input's port buffer keeps its cell, as
# its hold is the least and an SLVT cell's is longer: one such link input
# register held 0.05 ps at FF after the swap.
if {$::env(CORNER_NAME) eq "SS"} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SWAP_BELOW) -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    set inst ""
    if {[[lindex $pins end] is_top_level_port] && [llength $pins] <= 4} {
      continue
    } elseif {[string match */D [get_full_name [lindex $pins 0]]]} {
      set inst [[lindex $pins 0] instance]
    } elseif {[[lindex $pins 0] is_top_level_port]} {
      foreach pin [lreverse $pins] {
        if {![$pin is_top_level_port] && [string match */CLK [get_full_name $pin]] &&
            [string match SDFH* [get_name [[$pin instance] cell]]]} {
          set inst [$pin instance]
          break
        }
      }
    }
    if {$inst eq ""} {
      continue
    }
    if {[regexp {^(SDFHx[0-9]+)_ASAP7_75t_(R|L)$} [get_name [$inst cell]] -> size]} {
      replace_cell $inst ${size}_ASAP7_75t_SL
      incr swapped
    }
  }
  puts [format "SLVT registers: %d swapped, setup %.1f ps" $swapped [worst_slack -max]]

  # The first repair stops at the end that it cannot mend, so it runs again,
  # on budgets chosen again from the registers as they now are
  if {$swapped > 0} {
    read_sdc $::env(DESIGN_SDC)
    set_propagated_clock [all_clocks]
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  }
}

# ----------------------------------------------------------------------------
# link_tx_ready's register branches, at FF
# ----------------------------------------------------------------------------
# At the top, link_tx_ready runs from its pin through its port buffer into
# the slice, and the window that the slice's setup and hold arcs leave it
# there is narrower than one buffer's step (run top_route_10: 10 ps at zero
# delay, where one SLVT buffer costs 14 to 17 ps at SS for 8 to 9 ps at FF).
# The input reaches the output clock gate's enable and three registers. The
# hold arc is set by the register with the least hold, the setup arc by the
# skid register and the clock gate. Each register whose branch holds less at
# FF than the branch that holds most gets SLVT buffers at its D pin, one at a
# time, until it comes within 1 ps of that branch. The shared net and the
# clock gate's branch are left alone, so the setup arc stays as it was.
proc link_branches {port} {
  set branches {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [lindex [[$path_end path] pins] 0]]
    if {[regexp {^(.+)/D$} $pin -> inst]} {
      dict set branches $pin [expr {[$path_end slack] * 1e12}]
    }
  }
  return $branches
}
if {$::env(CORNER_NAME) eq "FF"} {
  set branches [link_branches link_tx_ready]
  if {[dict size $branches] < 2} {
    error "link_tx_ready reaches [dict size $branches] registers, where the pad expects several"
  }
  set most [tcl::mathfunc::max {*}[dict values $branches]]
  set padded 0
  dict for {pin slack} $branches {
    set inst [$block findInst [string range $pin 0 end-2]]
    lassign [center_of_inst $inst] x y
    set count 0
    while {$slack < $most - 1.0 && $count < 3} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list [get_pins $pin]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "link_pad_$padded" -net_name "link_pad_net_$padded"
      incr padded
      incr count
      set slack [dict get [link_branches link_tx_ready] $pin]
    }
    puts [format "link pad: %-45s hold %+.1f ps at FF, %d buffers, the most %+.1f ps" $pin $slack $count $most]
  }
  puts "link pad: $padded buffers"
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

detailed_route -output_drc $out/eco_route_drc_$::env(CORNER_NAME).rpt -verbose 1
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
extract $out/after_$::env(CORNER_NAME).spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_after_$::env(CORNER_NAME).txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_after_$::env(CORNER_NAME).txt
puts [format "after ECO at %s: setup %.1f ps, hold %.1f ps" $::env(CORNER_NAME) [worst_slack -max] [worst_slack -min]]
