# ============================================================================
# slice_input_margin.tcl : slice input hold, own budget against flat
# ============================================================================

set corner $::env(CORNER_NAME)
source $::env(ROOT)/flow/scripts/read_corner.tcl
set flat_dir $::env(FLAT_DIR)
set ends_file $flat_dir/slice_inputs_$corner.txt

proc give_up {text} {
  puts "MARGIN FAIL: $text"
  exit 1
}

proc hold_slack {pin {through {}}} {
  set options [expr {[llength $through] > 0 ? [list -through $through] : {}}]
  with_output_to_variable text [list report_checks -path_delay min {*}$options -to $pin -format end]
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    give_up "no hold check ends at [get_full_name $pin]"
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Slice alone: hold of every register behind a partition input
# ----------------------------------------------------------------------------
# The slice is timed on its own constraints, parasitics read first, as
# sign-off times it. The partition inputs are those that the constraints
# give the launch_minimum.
if {$::env(LEVEL) eq "slice"} {
  read_db $::env(SLICE_DB)
  read_spef $flat_dir/a2a_port_slice.spef
  set ::clock_tree_built 1
  set sdc $::env(ROOT)/constraints/a2a_port_slice.func.sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regexp {set partition_inputs \[get_ports \{([^\}]*)\}\]} $text -> names]} {
    give_up "the slice's constraints give no partition_inputs"
  }
  set ports {}
  foreach name $names {
    lappend ports {*}[get_ports -quiet [list $name "$name\\\[*\\\]"]]
  }
  if {[llength $ports] == 0} {
    give_up "no partition input port found"
  }
  with_output_to_variable text [list report_checks -path_delay min -from $ports \
    -group_path_count 100000 -endpoint_path_count 1 -format end]
  set handle [open $ends_file w]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> end slack]} {
      puts $handle "$end $slack"
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    give_up "no register behind a partition input was timed"
  }
  puts "slice alone at $corner: $count registers behind [llength $ports] partition inputs"
  exit 0
}

# ----------------------------------------------------------------------------
# Flat: the same registers in each of the eight slices
# ----------------------------------------------------------------------------
read_verilog $flat_dir/a2a_port_slice.v
read_verilog $flat_dir/greenling_a2a.v
link_design greenling_a2a
set slices [get_cells -filter "ref_name == a2a_port_slice" *]
if {[llength $slices] != 8} {
  give_up "[llength $slices] slice instances linked, 8 expected"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $flat_dir/a2a_port_slice.spef
}
read_spef $flat_dir/greenling_a2a.spef
# These paths run between registers, so the top's port budgets do not bear
# on them and its own constraints serve as written
set ::clock_tree_built 1
set sdc_file $::env(SDC_DIR)/greenling_a2a.func.sdc
if {![file exists $sdc_file]} {
  give_up "$sdc_file is missing"
}
puts "constraints: $sdc_file"
read_sdc $sdc_file
set banks [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $banks
set_timing_derate -cell_delay -late  1.10 $banks
set_propagated_clock [all_clocks]

if {![file exists $ends_file]} {
  give_up "$ends_file is missing"
}
set handle [open $ends_file]
set lines [split [string trim [read $handle]] \n]
close $handle

# Flat, only the paths that enter each slice through its partition inputs
# are timed, as the slice's own check times those alone. Timed from any
# start, an input register whose own hold loop (QN back to D through its
# enable) holds less than its input path read 1.4 ps below the slice's own
# check (run top_route_14).
set handle [open $::env(ROOT)/constraints/a2a_port_slice.func.sdc]
set text [read $handle]
close $handle
if {![regexp {set partition_inputs \[get_ports \{([^\}]*)\}\]} $text -> names]} {
  give_up "the slice's constraints give no partition_inputs"
}
set slice_inputs {}
foreach slice $slices {
  set slice_name [get_full_name $slice]
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -quiet [list $slice_name/$name "$slice_name/$name\\\[*\\\]"]]
  }
  if {[llength $pins] == 0} {
    give_up "no partition input pin found on $slice_name"
  }
  dict set slice_inputs $slice_name $pins
}

# The slice's own check must never pass a register that the assembled
# design holds worse, so each difference must be 0 or more.
set smallest ""
set compared 0
foreach line $lines {
  lassign $line end alone
  foreach slice $slices {
    set name [get_full_name $slice]/$end
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      give_up "$name is not in the flat netlist"
    }
    set difference [expr {[hold_slack $pin [dict get $slice_inputs [get_full_name $slice]]] - $alone}]
    incr compared
    if {$smallest eq "" || $difference < [lindex $smallest 0]} {
      set smallest [list $difference $name]
    }
  }
}
puts [format "MARGIN %-2s flat hold less the slice's own, smallest %.1f ps at %s, %d registers" \
  $corner {*}$smallest $compared]
if {[lindex $smallest 0] < 0} {
  puts "MARGIN FAIL: the slice's own check at $corner passes a register that flat timing holds worse"
  exit 1
}
puts "MARGIN PASS: $corner"
