# ============================================================================
# late_budgets.tcl : R and W data budgets of the late constraints
# ============================================================================

# The locked port entries of 424 ps match axi_rdata and axi_wdata before the
# late revision's own, so sign-off holds the constraints to 424 ps only.
# This check reads the delays that the late SDC sets on every data bit, as
# the timer holds them, and fails unless each is at least LATE_DATA_BUDGET.

source $::env(FLOW_SCRIPTS)/read_corner.tcl
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)

set out $::env(OUT_DIR)
file mkdir $out
set written $out/[file rootname [file tail $::env(DESIGN_SDC)]].written.sdc
write_sdc $written

set budget $::env(LATE_DATA_BUDGET)

# ----------------------------------------------------------------------------
# Port delays as written back
# ----------------------------------------------------------------------------
set delays [dict create]
set file [open $written]
foreach line [split [read $file] \n] {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*-(max|min)\s.*\[get_ports \{([^\}]*)\}\]\s*$} \
          $line -> direction value bound ports]} {
    continue
  }
  foreach port $ports {
    dict set delays $direction $bound $port $value
  }
}
close $file

# ----------------------------------------------------------------------------
# Each bit of R and W data
# ----------------------------------------------------------------------------
set failed 0
foreach {direction pattern} {input axi_rdata* output axi_wdata*} {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    puts "BUDGET FAIL: no port matches $pattern"
    incr failed
    continue
  }
  set short 0
  set lowest ""
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $delays $direction max $name] || ![dict exists $delays $direction min $name]} {
      puts "BUDGET FAIL: $name has no $direction delay"
      incr short
      continue
    }
    set max [dict get $delays $direction max $name]
    set min [dict get $delays $direction min $name]
    if {$lowest eq "" || $max < $lowest} {
      set lowest $max
    }
    if {$max < $budget || $min > 0} {
      incr short
    }
  }
  set verdict [expr {$short ? "FAIL" : "pass"}]
  puts [format "BUDGET %-10s %-6s %5d bits, least -max %s ps, at least %s ps: %s" \
    $pattern $direction [llength $ports] $lowest $budget $verdict]
  incr failed $short
}
exit [expr {$failed > 0}]
