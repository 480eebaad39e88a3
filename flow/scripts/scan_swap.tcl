# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQN and SDFH both store the complement and drive QN, so a swap keeps the
# function while SE is 0. Flops with an asynchronous reset have no scan twin
# and are left alone (reset synchronizers only).
set swapped 0
set swaps   {}
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  lappend swaps [list $inst $scan_master]
}

# The masters differ in their pins, so each flop is rebuilt under its own name
foreach swap $swaps {
  lassign $swap inst scan_master
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "not swapped [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops, [llength $kept] left as they are"
