# ============================================================================
# extracted.tcl : read parasitics extracted outside the session
# ============================================================================

# The layout is written as DEF and extracted by extract.tcl in a separate
# OpenROAD process ($EXTRACT_RUN), so timing here reads what sign-off reads.
# Hardened blocks bring their abstracts from BLOCK_ABSTRACT.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract {spef {corners {}}} {
  set def [file rootname $spef].def
  write_def $def
  set lefs {}
  if {[info exists ::env(BLOCK_ABSTRACT)]} {
    set lefs [glob -nocomplain $::env(BLOCK_ABSTRACT)/*.lef]
  }
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) $lefs
  set log [file rootname $spef].extract.log
  if {[catch {exec {*}$::env(EXTRACT_RUN) $::extract_script > $log 2>@1} message]} {
    puts "Error: extraction of $def failed: $message"
    exit 1
  }
  file delete $def
  if {![file exists $spef]} {
    puts "Error: extraction wrote no $spef (log $log)"
    exit 1
  }
  if {[llength $corners] == 0} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}
