# Scan chains of a netlist, traced from each scan_out to its scan_in and held to the stitch logs
# and to the tail moves of the clock tree stage
# Usage: openroad -exit tests/scan/trace_chains.tcl, with the environment of tests/scan/scan.mk

source flow/common/kit.tcl

proc fail {message} {
  puts "TRACE FAIL: $message"
  exit 1
}

# Stitched chains as {index {clock flops}}. A line that starts like a chain
# but doesn't parse fails, so a changed log format can't pass unseen.
proc read_stitch_log {path} {
  if {![file readable $path]} {
    fail "no stitch log $path"
  }
  set chains [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![string match "scan chain*" $line]} {
      continue
    }
    if {![regexp {^scan chain (\d+) on (\w+): (\d+) flops$} $line -> index clock flops]} {
      fail "unparsed line in $path: $line"
    }
    dict set chains $index [list $clock $flops]
  }
  close $file
  if {![dict size $chains]} {
    fail "no chain in $path"
  }
  return $chains
}

# Expected chains of this level
set expected [read_stitch_log $::env(SCAN_LOG)]
set block_log $::env(SCAN_BLOCK_LOG)
set block_count $::env(SCAN_BLOCK_COUNT)
if {$block_count > 0} {
  set block_chains [read_stitch_log $block_log]
  set per_block [dict size $block_chains]
  for {set block 0} {$block < $block_count} {incr block} {
    dict for {inner value} $block_chains {
      set index [expr {$block * $per_block + $inner}]
      if {[dict exists $expected $index]} {
        fail "chain $index is both the level's own and block $block's"
      }
      dict set expected $index $value
    }
  }
}
if {[dict size $expected] != $::env(SCAN_CHAINS)} {
  fail "[dict size $expected] chains in the stitch logs, expected $::env(SCAN_CHAINS)"
}
dict for {index value} $expected {
  if {[lindex $value 0] ni {clk reg_clk}} {
    fail "chain $index on [lindex $value 0], which the testbench doesn't drive"
  }
}

# Tail moves as {chain {flop previous}}, where previous is empty for a tail
# that stays. Lines are parsed as strictly as the stitch log's.
proc read_move_log {path} {
  if {![file readable $path]} {
    fail "no clock tree log $path"
  }
  set moves [dict create]
  set moved 0
  set total ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![string match "chain tail*" $line]} {
      continue
    }
    if {[regexp {^chain tails moved: (\d+)$} $line -> total]} {
      continue
    }
    if {[regexp {^chain tail scan_out\[(\d+)\]: (\S+) \([\d.]+ um from its port\) after (\S+) \([\d.]+ um\)$} $line \
        -> index flop previous]} {
      incr moved
    } elseif {[regexp {^chain tail scan_out\[(\d+)\]: (\S+) stays, [\d.]+ um from its port$} $line -> index flop]} {
      set previous ""
    } else {
      fail "unparsed line in $path: $line"
    }
    if {[dict exists $moves $index]} {
      fail "two tail lines for chain $index in $path"
    }
    dict set moves $index [list $flop $previous]
  }
  close $file
  if {$total eq "" || $total != $moved} {
    fail "$moved tail moves in $path against a total of '$total'"
  }
  return $moves
}

# Chain that a flop was stitched on, back from its SI to a scan_in port
proc stitched_chain {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no $name in the stitch checkpoint"
  }
  set seen [dict create]
  while {![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName] has no scan input in the stitch checkpoint"
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      fail "[$inst getName]'s scan input in the stitch checkpoint comes from no scan flop"
    }
    set inst [$driver getInst]
  }
  fail "the stitch checkpoint's chain through $name is a loop"
}

# The clock tree stage appends the flop nearest each top chain's scan_out to
# that chain and takes it out of the chain it was stitched on, so both lengths
# change. The stitch checkpoint tells which chain that was.
set tails [dict create]
set moved_in [dict create]
if {$::env(SCAN_MOVE_LOG) ne ""} {
  set tails [read_move_log $::env(SCAN_MOVE_LOG)]
  if {![file readable $::env(SCAN_STITCH_DB)]} {
    fail "no stitch checkpoint '$::env(SCAN_STITCH_DB)'"
  }
  set stitched_db [odb::dbDatabase_create]
  odb::read_db $stitched_db $::env(SCAN_STITCH_DB)
  set stitched_block [[$stitched_db getChip] getBlock]
  dict for {index tail} $tails {
    lassign $tail flop previous
    if {![dict exists $expected $index]} {
      fail "tail move onto chain $index, which no stitch log has"
    }
    if {$previous eq ""} {
      continue
    }
    set donor [stitched_chain $stitched_block $flop]
    if {![dict exists $expected $donor]} {
      fail "$flop was stitched on chain $donor, which no stitch log has"
    }
    dict incr moved_in $index
    dict incr moved_in $donor -1
  }
  odb::dbDatabase_destroy $stitched_db
}

# Netlist, flattened. Only connectivity is needed, so no Liberty is read.
suppress_message ORD 2011
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $kit_macros {
  read_lef $kit_dir/lef/$macro.lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file readable $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)
set block [ord::get_db_block]
set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_out\[\d+\]$}]]
if {$ports != $::env(SCAN_CHAINS)} {
  fail "$ports scan_out ports, expected $::env(SCAN_CHAINS)"
}

# Driver of a net as {port NAME} or {pin ITERM}
proc driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port behind a flop's CLK, through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_root {net} {
  global clock_of_net
  set start $net
  if {[dict exists $clock_of_net $start]} {
    return [dict get $clock_of_net $start]
  }
  set root none
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver $net]
    if {![llength $source]} {
      break
    }
    lassign $source kind object
    if {$kind eq "port"} {
      set root $object
      break
    }
    set master [[$object getInst] getMaster]
    if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      set net [[[$object getInst] findITerm A] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      set net [[[$object getInst] findITerm CLK] getNet]
    } else {
      set root "[$master getName]/[[$object getMTerm] getName]"
      break
    }
  }
  dict set clock_of_net $start $root
  return $root
}

# Each chain from its scan_out back to a port. SDFH has only QN, so every flop
# inverts, and an inverter on the chain inverts once more.
set on_chain [dict create]
set lines {}
set faults 0
foreach index [lsort -integer [dict keys $expected]] {
  lassign [dict get $expected $index] stitched_clock stitched_flops
  set expected_flops $stitched_flops
  if {[dict exists $moved_in $index]} {
    incr expected_flops [dict get $moved_in $index]
  }
  set ends {}
  set port [$block findBTerm "scan_out\[$index\]"]
  set flops 0
  set inversions 0
  set clocks {}
  set blocks {}
  set head ""
  set stop ""
  if {$port eq "NULL"} {
    set stop "no port scan_out\[$index\]"
    set source {}
  } else {
    set source [driver [$port getNet]]
    if {![llength $source]} {
      set stop "scan_out\[$index\] has no driver"
    }
  }
  while {[llength $source]} {
    lassign $source kind object
    if {$kind eq "port"} {
      set head $object
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set source [driver [[$inst findITerm A] getNet]]
    } elseif {[string match INV* $master]} {
      incr inversions
      set source [driver [[$inst findITerm A] getNet]]
    } elseif {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict exists $on_chain [$inst getName]]} {
        set stop "[$inst getName] reached twice"
        break
      }
      dict set on_chain [$inst getName] $index
      incr flops
      if {$flops <= 2} {
        lappend ends [string map {\\ {}} [$inst getName]]
      }
      incr inversions
      lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
      if {[regexp {^([^/]+)/} [$inst getName] -> hier]} {
        lappend blocks $hier
      }
      set source [driver [[$inst findITerm SI] getNet]]
    } else {
      set stop "$master/$pin drives the chain at [$inst getName]"
      break
    }
    if {![llength $source]} {
      set stop "a net on the chain has no driver"
    }
  }
  set clocks [lsort -unique $clocks]
  set blocks [lsort -unique $blocks]

  if {$stop eq "" && $head ne "scan_in\[$index\]"} {
    set stop "ends at $head"
  }
  if {$stop eq "" && $flops != $expected_flops} {
    set stop "$flops flops traced, $expected_flops expected"
  }
  if {$stop eq "" && [dict exists $tails $index]} {
    lassign [dict get $tails $index] flop previous
    set tail [list $flop]
    if {$previous ne ""} {
      lappend tail $previous
    }
    set tail [lmap name $tail {string map {\\ {}} $name}]
    if {[lrange $ends 0 [llength $tail]-1] ne $tail} {
      set stop "ends in [join $ends { after }], the clock tree log in [join $tail { after }]"
    }
  }
  if {$stop eq "" && $clocks ne [list $stitched_clock]} {
    set stop "clocks {$clocks}, stitched on $stitched_clock"
  }
  set traced [expr {$stop eq ""}]
  if {!$traced} {
    incr faults
  }
  set through [expr {[llength $blocks] ? " through [join $blocks {, }]" : ""}]
  set moved [expr {$expected_flops == $stitched_flops ? "" : ", $expected_flops after the tail moves"}]
  puts [format "chain %d on %s: %d flops stitched%s, %d traced%s, %s%s" $index $stitched_clock $stitched_flops \
    $moved $flops $through [expr {$inversions % 2 ? "inverting" : "in phase"}] [expr {$traced ? "" : ", broken: $stop"}]]
  set clock_select [expr {$stitched_clock eq "reg_clk" ? 1 : 0}]
  lappend lines "$index $expected_flops $flops [expr {$inversions % 2}] $clock_select $traced"
}

# Every scan flop on a chain
set scan_flops 0
set first_missing ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {$first_missing eq "" && ![dict exists $on_chain [$inst getName]]} {
      set first_missing [$inst getName]
    }
  }
}
puts "scan flops: $scan_flops, on chains: [dict size $on_chain][expr {$first_missing eq "" ? "" : ", first missing $first_missing"}]"

# Chain table for the testbench: a header, then one line a chain
set file [open $::env(SCAN_TABLE) w]
puts $file "[llength $lines] $scan_flops [dict size $on_chain]"
puts $file [join $lines \n]
close $file
puts "chains traced: [llength $lines], with a fault: $faults"
