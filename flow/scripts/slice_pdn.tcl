# ============================================================================
# slice_pdn.tcl : port slice power grid on M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 straps run north-south over the
# banks, where they also take the banks' M4 supply bars, and M6 straps carry
# the supply pins that the top reaches.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.44
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ----------------------------------------------------------------------------
# Staging banks
# ----------------------------------------------------------------------------
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
