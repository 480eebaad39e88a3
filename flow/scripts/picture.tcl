# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

# The grid hides the cells, and display controls need a window, so the
# supply wires are dropped from this session's copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
