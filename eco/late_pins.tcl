# ============================================================================
# late_pins.tcl : W channel pins moved to the east edge
# ============================================================================

set_thread_count $::env(NUM_CORES)
read_db $::env(DESIGN_DB)
source $::env(FLOW_SCRIPTS)/top_fastroute.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set out   $::env(REPORT_DIR)
file mkdir $out

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# W channel ports in bus order
# ----------------------------------------------------------------------------
# The handshake comes first, at the south end nearest the AXI tracker's
# registers and the lanes' clock gates, then data and strobes by ascending
# bit. Lane 0 of the data, whose registers stand farthest west, then lies
# lowest in the strip beside them.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set w_names {}
foreach pattern {axi_wvalid axi_wready axi_wlast axi_wdata* axi_wstrb*} {
  set group [ports_matching $pattern]
  if {![llength $group]} {
    error "no W channel port matches $pattern"
  }
  lappend w_names {*}$group
}
puts "W channel: [llength $w_names] ports"

# ----------------------------------------------------------------------------
# Stretch of the east edge beside the top's strip
# ----------------------------------------------------------------------------
# The strip runs from the core's south edge to the slices' keep-out. Pins
# keep EDGE_MARGIN from either end, as on the west edge.
set die  [$block getDieArea]
set core [$block getCoreArea]
set slice_south [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice_south [expr {min($slice_south, [[$inst getBBox] yMin])}]
  }
}
if {$slice_south == [$die yMax]} {
  error "no port slice found"
}
set keep_out $slice_south
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] >= $slice_south && [$box yMin] < $slice_south} {
    set keep_out [expr {min($keep_out, [$box yMin])}]
  }
}
set edge_margin [ord::microns_to_dbu $::env(EDGE_MARGIN)]
set stretch_from [expr {[$core yMin] + $edge_margin}]
set stretch_to   [expr {$keep_out - $edge_margin}]
puts [format "east edge: pins from y = %.3f to %.3f um" [um $stretch_from] [um $stretch_to]]

# ----------------------------------------------------------------------------
# Place on the tracks of the horizontal pin layers
# ----------------------------------------------------------------------------
# Layers take turns, and each pin goes to the track of its layer nearest to
# its even share of the stretch. A pin that would land on the track of the
# pin before it on its layer takes the next track up.
set pin_layers $::env(PIN_LAYERS)
set tracks [dict create]
set last_track [dict create]
foreach name $pin_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    error "$name is no horizontal routing layer"
  }
  set grid [$block findTrackGrid $layer]
  dict set tracks $name [lsort -integer [$grid getGridY]]
  dict set last_track $name -1
}

proc nearest_track {layer y} {
  set grid [dict get $::tracks $layer]
  set index [lsearch -bisect -integer $grid $y]
  if {$index < 0} {
    set index 0
  }
  if {$index + 1 < [llength $grid] &&
      abs([lindex $grid [expr {$index + 1}]] - $y) < abs([lindex $grid $index] - $y)} {
    incr index
  }
  if {$index <= [dict get $::last_track $layer]} {
    set index [expr {[dict get $::last_track $layer] + 1}]
  }
  dict set ::last_track $layer $index
  return [lindex $grid $index]
}

# The pin's depth into the die and its width follow the west edge's pins
set pin_depth 0.192
set x_edge [um [$die xMax]]
set step [expr {double($stretch_to - $stretch_from) / [llength $w_names]}]
set layer_count [dict create]
set index 0
set pin_y [dict create]
foreach name $w_names {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set y [nearest_track $layer [expr {round($stretch_from + ($index + 0.5) * $step)}]]
  if {$y > $stretch_to} {
    error "$name runs past the stretch on $layer"
  }
  set width [um [[$tech findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list $x_edge [um $y]] \
    -pin_size [list $pin_depth $width] -force_to_die_boundary
  dict set pin_y $name $y
  dict incr layer_count $layer
  incr index
}

# Every W pin must now stand on the east edge at its track
set misplaced {}
foreach name $w_names {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {[$box xMax] != [$die xMax] || ([$box yMin] + [$box yMax]) / 2 != [dict get $pin_y $name]} {
    lappend misplaced $name
  }
}
if {[llength $misplaced]} {
  error "[llength $misplaced] W pins off their place: [lrange $misplaced 0 9]"
}
dict for {layer count} $layer_count {
  puts "pins on $layer: $count"
}

# ----------------------------------------------------------------------------
# Port cells beside their pins
# ----------------------------------------------------------------------------
# A port's own cell is the buffer that alone drives or loads the port's net
# (a tie cell on a constant output). It moves beside the pin, into the
# outermost free sites. A port without one gets a new buffer.
proc port_cell {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# Master of the new buffers: the one most port cells of the W channel use
set masters [dict create]
foreach name $w_names {
  set inst [port_cell [$block findBTerm $name]]
  if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
if {![dict size $masters]} {
  error "no W port has a buffer of its own"
}
set buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
puts "port buffers: [dict size $masters] masters, new ones are $buffer_master"

proc add_port_buffer {bterm master} {
  set block [ord::get_db_block]
  set name  [$bterm getName]
  regsub -all {[^A-Za-z0-9_]} $name _ base
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] late_port_buffer_$base]
  set net  [$bterm getNet]
  set port_net [odb::dbNet_create $block late_port_net_$base]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
  } else {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
  }
  return $inst
}

remove_fillers
global_route -start_incremental

set core_east  [$core xMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved {}
set added {}
foreach name $w_names {
  set bterm [$block findBTerm $name]
  set inst [port_cell $bterm]
  if {$inst eq "NULL"} {
    set inst [add_port_buffer $bterm $buffer_master]
    lappend added $inst
  } else {
    lappend moved $inst
  }
  set y [dict get $pin_y $name]
  set x [expr {$core_east - [[$inst getMaster] getWidth]}]
  $inst setLocation $x [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
puts "port cells: [llength $moved] moved, [llength $added] added"

# Only the port cells may move: every other placed cell is held while they
# are made legal
set port_cells [concat $moved $added]
set port_cell_names [dict create]
foreach inst $port_cells {
  dict set port_cell_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $port_cell_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

set farthest 0
foreach inst $port_cells {
  set box [$inst getBBox]
  set farthest [expr {max($farthest, $core_east - [$box xMax])}]
}
puts [format "port cells: farthest %.2f um from the core's east edge" [um $farthest]]

# ----------------------------------------------------------------------------
# Incremental route of the nets whose pins moved
# ----------------------------------------------------------------------------
set touched 0
set nets {}
foreach inst $port_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "reroute: [dict size $nets] nets, $touched wires taken off"
global_route -end_incremental

detailed_route -output_drc $out/pins_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![file exists $out/pins_route_drc.rpt]} {
  error "detailed route wrote no DRC report"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out/pins_route_drc.rpt]]]
puts "reroute: $violations DRC violations after detailed route"

# ----------------------------------------------------------------------------
# Fillers and result
# ----------------------------------------------------------------------------
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $::env(OUT_DB)
