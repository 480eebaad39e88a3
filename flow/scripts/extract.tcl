# ============================================================================
# extract.tcl : parasitics of a routed DEF, as sign-off extracts
# ============================================================================

# The router's own extractor gave 12% more capacitance and 2% less resistance
# than sign-off's on the same slice database, rules and corner (run
# slice_route_4). Every routed timing of the flow therefore reads parasitics
# from this script, which runs in OpenROAD on the layout's DEF.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance per cut, from the platform's RC settings in kOhm
set tech [ord::get_db_tech]
set handle [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $handle
if {$vias == 0} {
  puts "Error: no via resistance found in $platform/setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
