# ============================================================================
# tapcell.tcl : well taps and end caps of the rows
# ============================================================================

# 25 um keeps every cell within the kit's 30 um of a tap
set tap_master $::env(TAP_CELL_NAME)
tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
