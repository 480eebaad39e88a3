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

if {$setup_before >= $::env(SETUP_SLACK_MARGIN) && $hold_before >= 0} {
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
# Hold is repaired only where it fails, because padding ends that meet it
# costs setup at the other corner, which this session does not see
source $::env(LAYOUT_HOOKS)
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose \
  {*}[hold_repair_options]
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
