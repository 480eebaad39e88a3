# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach input {A CLK} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return unknown
}

# The clock gate that drives a flop's clock, or "" where none does
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set gate [$driver getInst]
      if {[string match ICG* [[$gate getMaster] getName]]} {
        return [$gate getName]
      }
      set pin [$gate findITerm A]
      if {$pin ne "NULL"} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return ""
}

# Placed flops in columns of the given width, west to east, each column
# walked north and south in turn
proc serpentine {placed width} {
  set x_min [lindex [lsort -integer -index 0 $placed] 0 0]
  set columns [dict create]
  foreach item $placed {
    dict lappend columns [expr {([lindex $item 0] - $x_min) / $width}] $item
  }
  set order {}
  set north 1
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$north ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $columns $column]]
    set north [expr {!$north}]
  }
  return $order
}

# Removes the tie cell and any buffers that drive a scan output, then joins the
# port to the net of the chain's last flop
proc connect_scan_out {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getITerms]] > 0} {
    set driver_net "NULL"
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
          set driver_net [$input getNet]
        }
        odb::dbInst_destroy $inst
        break
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    set old $driver_net
  }
  $bterm connect $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# A synchronizer's first stage never ends a chain
set first_stage_pattern {*sync*stage1*}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}

# ----------------------------------------------------------------------------
# Chains per domain, in proportion to its flops
# ----------------------------------------------------------------------------
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(round($chain_count * [llength $flops] / double($total))))}]
  set share [expr {max($share, int(ceil([llength $flops] / double($chain_limit))))}]
  dict set shares $domain $share
  incr given $share
}
if {$given > $chain_count} {
  error "scan needs $given chains of at most $chain_limit flops, the ports give $chain_count"
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# Domains named in SCAN_DOMAIN_ORDER take the first chains, in that order,
# because the constraints assign chains to clocks by number
set order {}
if {[info exists ::env(SCAN_DOMAIN_ORDER)]} {
  foreach domain $::env(SCAN_DOMAIN_ORDER) {
    if {[dict exists $domains $domain]} {
      lappend order $domain
    }
  }
}
foreach domain [dict keys $domains] {
  if {$domain ni $order} {
    lappend order $domain
  }
}

# ----------------------------------------------------------------------------
# Scan ports in chain order
# ----------------------------------------------------------------------------
set port_pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port pair $chain is missing"
  }
  lappend port_pairs [list $chain $scan_in $scan_out]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# With the ports on the south edge, each domain's flops are cut into columns
# of equal count, west to east. A chain climbs the west half of its column
# and comes down the east half, so it starts and ends near its ports. With
# the ports on the west edge the same is done with rows, south to north: a
# chain runs east along the south half of its row and back along the north.
if {[info exists ::env(SCAN_PORT_EDGE)] && $::env(SCAN_PORT_EDGE) eq "west"} {
  set cut 1
  set run 0
} else {
  set cut 0
  set run 1
}
#
# With SCAN_GATE_COLUMN set, only the flops clocked straight from the tree
# are taken so. The flops behind clock gates are taken one gate at a time,
# gates in order of their mean x and each gate's flops in columns of that
# width (um), and each chain gets an equal share of that sequence at the turn
# of its strip. The branches behind different gates reach their flops up to
# 30 ps apart, and hops between them needed a hold buffer about every second
# time, against one hop in forty behind one gate (run slice_route_8).
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set pair_index 0
foreach domain $order {
  set flops [dict get $domains $domain]
  set strips [dict get $shares $domain]
  set placed {}
  set gates [dict create]
  foreach inst $flops {
    set item [list {*}[center $inst] $inst]
    set gate [expr {[info exists ::env(SCAN_GATE_COLUMN)] ? [clock_gate_of $inst] : ""}]
    if {$gate eq ""} {
      lappend placed $item
    } else {
      dict lappend gates $gate $item
    }
  }
  set gate_order {}
  dict for {gate members} $gates {
    set sum 0
    foreach item $members {
      incr sum [lindex $item 0]
    }
    lappend gate_order [list [expr {$sum / [llength $members]}] $gate]
  }
  set gated {}
  foreach entry [lsort -integer -index 0 $gate_order] {
    set width [ord::microns_to_dbu $::env(SCAN_GATE_COLUMN)]
    lappend gated {*}[serpentine [dict get $gates [lindex $entry 1]] $width]
  }
  set placed [lsort -integer -index $cut $placed]
  set count [llength $placed]
  set gated_count [llength $gated]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $placed $first $last]
    set middle [expr {[llength $members] / 2}]
    set out  [lsort -integer -increasing -index $run [lrange $members 0 [expr {$middle - 1}]]]
    set back [lsort -integer -decreasing -index $run [lrange $members $middle end]]
    set turn [lrange $gated [expr {$strip * $gated_count / $strips}] [expr {($strip + 1) * $gated_count / $strips - 1}]]
    set chain {}
    foreach item [concat $out $turn $back] {
      lappend chain [lindex $item 2]
    }
    if {[string match $first_stage_pattern [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    lassign [lindex $port_pairs $pair_index] chain_index scan_in scan_out
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_out $scan_out $previous
    puts $report [format "%-14s %-10s %4d flops  %s .. %s" [$scan_in getName] $domain \
      [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr pair_index
  }
}
close $report
puts "scan stitch: $total flops in $chain_count chains"
