# ============================================================================
# scan_shift.tcl : trace scan chains, write the shift bench's tables
# ============================================================================

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set level [$block getName]
set out_dir $::env(OUT_DIR)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set own_chains $::env(SCAN_CHAINS)

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Forward trace through repeaters
# ----------------------------------------------------------------------------
# Returns every chain stop that a net reaches through buffers and inverters:
# {flop INST PARITY}, {block ITERM PARITY} or {port BTERM PARITY}. A flop's
# QN also feeds functional logic and output ports, which end the trace quietly.
proc stops_of {net} {
  set stops {}
  set queue [list [list $net 0]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    if {[dict size $visited] > 4096} {
      error "repeater tree on [$net getName] is too deep to trace"
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend stops [list block $iterm $parity]
        }
      } elseif {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend stops [list flop $inst $parity]
      } elseif {$pin eq "A" && [is_repeater $inst]} {
        set next [[$inst findITerm Y] getNet]
        lappend queue [list $next [expr {$parity ^ [is_inverter $inst]}]]
      } elseif {[is_scan_gate $inst $pin]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      }
    }
  }
  return $stops
}

# An AND2 whose other input comes from scan_en passes the chain in a shift,
# as at the top's gates on the slices' chains
proc is_scan_gate {inst pin} {
  if {![string match AND2* [[$inst getMaster] getName]] || $pin ni {A B}} {
    return 0
  }
  set other [expr {$pin eq "A" ? "B" : "A"}]
  return [expr {[source_port [[$inst findITerm $other] getNet]] eq "scan_en"}]
}

# ----------------------------------------------------------------------------
# Backward trace to an input port
# ----------------------------------------------------------------------------
# Clock pins pass buffers, inverters and clock gates; scan enables pass
# buffers only. Results are cached by net, since thousands of pins share a few.
set source_cache [dict create]
proc source_port {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::source_cache [$net getId]]} {
      set port [dict get $::source_cache [$net getId]]
      break
    }
    lappend path [$net getId]
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input {A CLK} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && ([is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]])} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
    set port unknown
  }
  foreach id $path {
    dict set ::source_cache $id $port
  }
  return $port
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getId] 0
    set enable [source_port [[$inst findITerm SE] getNet]]
    if {$enable ne "scan_en"} {
      fail "[$inst getName] has SE from $enable, not scan_en"
    }
  } elseif {[regexp {^(DFF|DH|DL)} $master]} {
    lappend plain_flops "[$inst getName] $master"
  }
}

# ----------------------------------------------------------------------------
# Chains from each scan input
# ----------------------------------------------------------------------------
set chains {}
set block_chains 0
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ports [list $index $bterm]
  }
}
set scan_width [llength $scan_ports]
set report [open $out_dir/chains.txt w]

foreach entry [lsort -integer -index 0 $scan_ports] {
  lassign $entry index bterm
  set name   [$bterm getName]
  set stops  [stops_of [$bterm getNet]]
  set length 0
  set parity 0
  set domain ""
  set last   ""
  set ended  0
  while {!$ended} {
    if {[llength $stops] != 1} {
      set where [expr {$last eq "" ? $name : [$last getName]}]
      if {[llength $stops] == 0} {
        fail "$name: chain broken after $length flops, at $where"
      } else {
        fail "$name: chain forks after $length flops, at $where ([llength $stops] loads)"
      }
      break
    }
    lassign [lindex $stops 0] kind object step_parity
    set parity [expr {$parity ^ $step_parity}]
    switch $kind {
      flop {
        if {[dict get $scan_flops [$object getId]]} {
          fail "$name: [$object getName] is reached twice"
          break
        }
        dict set scan_flops [$object getId] 1
        set clock [source_port [[$object findITerm CLK] getNet]]
        if {$domain eq ""} {
          set domain $clock
        } elseif {$clock ne $domain} {
          fail "$name: [$object getName] is on $clock in a $domain chain"
        }
        incr length
        set parity [expr {$parity ^ 1}]
        set last $object
        set stops [stops_of [[$object findITerm QN] getNet]]
      }
      block {
        set inst [$object getInst]
        set pin  [[$object getMTerm] getName]
        if {$length > 0} {
          fail "$name: $length flops of $level come before [$inst getName]/$pin"
        }
        regexp {(\d+)$} [$inst getName] -> slice
        regexp {\[(\d+)\]} $pin -> slice_chain
        set slice_chains [llength [lsearch -all [lmap term [[$inst getMaster] getMTerms] {$term getName}] scan_in*]]
        set expected [expr {$own_chains + $slice * $slice_chains + $slice_chain}]
        if {$index != $expected} {
          fail "$name enters [$inst getName]/$pin, which belongs to scan_in\[$expected\]"
        }
        set exit [$inst findITerm "scan_out\[$slice_chain\]"]
        set outs {}
        if {$exit ne "NULL"} {
          set outs [stops_of [$exit getNet]]
        }
        if {[llength $outs] != 1 || [lindex $outs 0 0] ne "port" ||
            [[lindex $outs 0 1] getName] ne "scan_out\[$index\]"} {
          fail "[$inst getName]/scan_out\[$slice_chain\] does not reach scan_out\[$index\] alone"
        }
        puts $report [format "%-14s %-10s   through %s/%s" $name block [$inst getName] $pin]
        incr block_chains
        set ended 1
      }
      port {
        set out_name [$object getName]
        if {$out_name ne "scan_out\[$index\]"} {
          fail "$name arrives at $out_name"
        }
        if {$length == 0} {
          fail "$name reaches $out_name through no flop"
        } elseif {$length > $chain_limit} {
          fail "$name: chain holds $length flops, over $chain_limit"
        }
        if {$last ne "" && [string match *sync*stage1* [$last getName]]} {
          fail "$name ends on synchronizer stage [$last getName]"
        }
        lappend chains [list $index $length $parity $domain]
        puts $report [format "%-14s %-10s %4d flops  %s" $name $domain $length \
          [expr {$parity ? "inverted" : "true"}]]
        set ended 1
      }
    }
  }
}

set missed 0
dict for {id seen} $scan_flops {
  if {!$seen} {
    incr missed
  }
}
if {$missed > 0} {
  fail "$missed scan flops are on no chain"
}
if {[llength $chains] != $own_chains} {
  fail "[llength $chains] chains of $level's own flops, $own_chains expected"
}
puts $report "not scanned: [llength $plain_flops]"
foreach line $plain_flops {
  puts $report "  $line"
}
close $report

# ----------------------------------------------------------------------------
# Bench tables
# ----------------------------------------------------------------------------
set lengths {}
set inverts {}
set ports {}
foreach chain $chains {
  lassign $chain index length parity
  lappend ports $index
  lappend lengths $length
  lappend inverts "1'b$parity"
}
set max_length 0
foreach length $lengths {
  set max_length [expr {max($max_length, $length)}]
}
set table [open $out_dir/scan_chains.svh w]
puts $table "localparam int SCAN_WIDTH = $scan_width;"
puts $table "localparam int CHAINS = [llength $chains];"
puts $table "localparam int MAX_LENGTH = $max_length;"
puts $table "localparam int CHAIN_PORT \[CHAINS\] = '{[join $ports {, }]};"
puts $table "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $table

# ----------------------------------------------------------------------------
# Design instance of the bench
# ----------------------------------------------------------------------------
# Clock ports take the shift clock, active-low resets are held off and the
# test controls held at 1. Every other input is held at 0.
set clocks {}
foreach chain $chains {
  lappend clocks [lindex $chain 3]
}
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [regsub {\[\d+\]$} [$bterm getName] ""]
  dict set groups $port 1
}
set connections {}
foreach port [lsort [dict keys $groups]] {
  if {$port eq "scan_in"} {
    set value scan_in
  } elseif {$port in $clocks} {
    set value clock
  } elseif {$port in {scan_en test_mode} || [string match *_n $port]} {
    set value "'1"
  } else {
    set value "'0"
  }
  lappend connections "    .$port ($value)"
}
lappend connections "    .scan_out (scan_out)"
set instance [open $out_dir/scan_dut.svh w]
puts $instance "  $level u_dut ("
puts $instance [join $connections ",\n"]
puts $instance "  );"
close $instance

# ----------------------------------------------------------------------------
# Netlist, stubs of hardened blocks
# ----------------------------------------------------------------------------
# Taps, fillers and other cells without logic have no simulation model
set physical {}
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    dict set blocks [$master getName] $master
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/netlist.v

# A hardened block enters the top's bench with its outputs at 0, because its
# own chains are shifted in its own run
set stubs [open $out_dir/blocks.v w]
dict for {name master} $blocks {
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [regsub {\[\d+\]$} [$mterm getName] ""]
    set bit 0
    regexp {\[(\d+)\]$} [$mterm getName] -> bit
    set width [expr {[dict exists $widths $port] ? max([dict get $widths $port], $bit + 1) : $bit + 1}]
    dict set widths $port $width
    dict set directions $port [string tolower [$mterm getIoType]]
  }
  puts $stubs "module $name ("
  set declarations {}
  dict for {port width} $widths {
    set direction [expr {[dict get $directions $port] eq "output" ? "output" : "input "}]
    lappend declarations "  $direction wire \[[expr {$width - 1}]:0\] $port"
  }
  puts $stubs [join $declarations ",\n"]
  puts $stubs ");"
  dict for {port width} $widths {
    if {[dict get $directions $port] eq "output"} {
      puts $stubs "  assign $port = '0;"
    }
  }
  puts $stubs "endmodule\n"
}
close $stubs

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%s: %d chains of its own (longest %d), %d through blocks, %d scan flops, %d not scanned" \
  $level [llength $chains] $max_length $block_chains [dict size $scan_flops] [llength $plain_flops]]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "scan trace passed"
