# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set rtl_files $env(SYNTH_FILES)
set sdc_file  $env(SYNTH_SDC)
set boxes     [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set box_libs  [expr {[info exists env(SYNTH_BOX_LIBS)] ? $env(SYNTH_BOX_LIBS) : ""}]
set lib_dir   $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT is read first, so that its units and its flops lead.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
foreach lib $box_libs {
  read_liberty $lib
}

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, and the scan swap maps DFFHQN to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG* DHL* DLL*}
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units that the design list leaves out are found by module name in the RTL folder
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -library_dir $env(SYNTH_RTL_DIR)
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

report_results                       > $out_dir/results.txt
report_cell_usage                    > $out_dir/cells.txt
report_estimate -path_count 4        > $out_dir/estimate.txt
report_checks -path_count 20         > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
