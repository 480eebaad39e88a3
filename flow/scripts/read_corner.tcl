# ============================================================================
# read_corner.tcl : Liberty of one corner, every threshold flavour
# ============================================================================

set corner [expr {[info exists ::env(CORNER_NAME)] ? $::env(CORNER_NAME) : "SS"}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

# The bank has a typical view only, which the SDC derates
read_liberty $lib_dir/fakeram_256x128.lib

# Hardened blocks of a top, one view a corner
if {[info exists ::env(BLOCK_ABSTRACT)]} {
  foreach lib [glob -nocomplain $::env(BLOCK_ABSTRACT)/*_${corner}.lib] {
    read_liberty $lib
  }
}
