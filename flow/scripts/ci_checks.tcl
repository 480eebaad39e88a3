# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

source [file dirname [info script]]/read_corner.tcl
read_db $::env(DESIGN_DB)

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every object query of the SDC is wrapped, so an empty result is recorded
# however the file spells it.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::raw_$query
  proc $query {args} "
    set result \[::raw_$query {*}\$args\]
    if {\[llength \$result\] == 0} {
      lappend ::empty_queries \"$query \$args\"
    }
    return \$result
  "
}
read_sdc $::env(DESIGN_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::raw_$query $query
}
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# An endpoint that no clock, delay bound or port budget reaches has no slack
estimate_parasitics -placement
set endpoints [sta::endpoints]
set open_ends {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e20} {
    lappend open_ends [get_full_name $pin]
  }
}
if {[llength $open_ends] > 0} {
  lappend failures "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
# Standard cells are not on their rows until detailed placement, so the grid
# is checked as at the floorplan, with the banks on it.
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "supply $supply has no pin"
  } elseif {[catch {check_power_grid -floorplanning -net $supply} message]} {
    lappend failures "supply $supply: $message"
  }
}

# ----------------------------------------------------------------------------
# Outputs and verdict
# ----------------------------------------------------------------------------
write_def $::env(OUT_DIR)/placed.def
write_verilog $::env(OUT_DIR)/placed.v
report_design_area

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: passed ([llength $endpoints] endpoints, [llength $macros] macros)"
