# Engine hold ECO on the detailed route, the last stage before fill
#
# The routed design is timed at its extracted parasitics, and each endpoint
# that misses hold at FF gets delay cells in front of its own pin
# (insert_buffer -load_pins), so that nothing else on its net is slowed. Only
# the nets that this touches are routed again: global route in its
# incremental mode for them, their old wires taken off, and a detailed route
# that routes them and keeps every other wire. With nothing to mend, the
# detailed route passes through unchanged.
#
# Why delay cells by hand and not the resizer: on the routed tile read back,
# repair_timing stopped with RSZ-0074 (a global route to 1 of a net's 2 pins)
# and resizing alone crashed in the global router's callback
# (runs/engine_run37.rst). Run 36's ECO with repair_design, repair_timing and
# repair_hold changed 1,170 cells and 2,286 nets, and its detailed route
# counted 741,411 violations at 20% of its first iteration and was stopped
# (runs/engine_run36.rst). A probe of this form on the routed tile (40 delay
# cells on scan inputs, 80 nets) routed in four iterations (277, 207, 207, 0
# violations; 41 min on 4 threads) and moved setup by 0.3 ps
# (runs/engine_run40.rst).
#
# A delay cell goes only where the endpoint's setup slack allows it (below).
# Ahead of the hold cells, the input pins over 300 ps of slew at SS (20 ps
# inside the SDC's 320 ps limit) get buffers halfway along their wires; after
# them, weak drivers of slow nets and weak repeaters on paths within 20 ps of
# missing setup get larger buffers, and the single tie cell's 64 loads get a
# tie cell each (eco_slew.tcl). Run 49's detailed route read 140 pins over the
# limit and -6.3 ps of setup at its extraction; a probe of these steps on it
# read 0 pins over the limit (1 over 300 ps, at 306.4) and +10.2 ps, with the
# changed nets estimated.

source flow/common/open.tcl
source flow/lme_engine/incremental.tcl
source flow/lme_engine/eco_slew.tcl
source flow/lme_engine/eco_check.tcl
set_thread_count $::env(ROUTE_THREADS)

# The parasitics come from eco_extract.tcl, run before this in a session of
# its own. Extracted in this session, the detailed route that follows counted
# 2.5 million violations by 30% of its first iteration, however few nets the
# ECO touched (413 or 133 delay cells), while the same route of a database
# read with its SPEF from elsewhere stayed clean (runs/engine_run43.rst).
read_db $build/droute.odb
foreach corner {SS FF} {
  if {![file readable $build/reports/eco_route_$corner.spef]} {
    error "no extracted parasitics $build/reports/eco_route_$corner.spef"
  }
}

read_corner_views {SS FF}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics before the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the SDC is read. Read ahead of any parasitics, that
# choice is made at pin loads alone, and run 44's ECO read the code_data
# ports' hold at +5 ps or better where sign-off read -6.6 ps. The route's
# parasitics are read first, and once more after the SDC's port loads.
read_route_parasitics $build/reports/eco_route
read_built_sdc
source flow/lme_engine/scan_enable.tcl
dont_use_cells

source flow/lme_engine/grt_layers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each net's pins, so that the nets that the ECO touches can be found after it
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
record_placement
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [net_key $net]
  }
}

read_route_parasitics $build/reports/eco_route
foreach clock {clk reg_clk} {
  puts "eco: mean arrival of $clock at FF [format %.1f [mean_clock_arrival $clock FF]] ps"
}
foreach chosen [array names ::clock_arrival::chosen] {
  puts "eco: port budgets count from $chosen"
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -scenes FF -group_path_count 500 -endpoint_path_count 1 -format end -digits 1 \
  > $build/reports/eco_hold_endpoints.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/eco_hold_paths.txt

global_route -start_incremental -congestion_iterations 5 -allow_congestion -verbose

# Slew first, so that the hold passes time the buffered nets. Each step's
# netlist is checked for nets with no driver or more than one (eco_check.tcl).
eco_check_drivers "detailed route, before the ECO"
eco_slew_repair 300.0
eco_check_drivers "after the slew buffers"

# Delay cell for a hold miss of a given size (ps), smallest first
proc delay_cell {miss} {
  if {$miss <= 10.0} {
    return HB1xp67_ASAP7_75t_L
  } elseif {$miss <= 20.0} {
    return HB2xp67_ASAP7_75t_L
  } elseif {$miss <= 30.0} {
    return HB3xp67_ASAP7_75t_L
  }
  return HB4xp67_ASAP7_75t_L
}

# A delay cell goes only where the endpoint's setup slack at SS (ps) keeps
# this guard beyond three times the hold miss at FF, taken as the most that
# the cell can add at SS
set guard 20.0
set margin $::env(HOLD_MARGIN)
set inserted 0
set skipped [dict create]
foreach cell {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
  unset_dont_use [get_lib_cells $cell]
}
# Each pass gives every endpoint still short of the margin one delay cell;
# the next pass times them again. The endpoints are listed before any cell
# goes in, since the paths do not outlive a change of the netlist.
for {set pass 1} {$pass <= 4} {incr pass} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend misses [list [get_full_name $pin] [expr {$margin - [get_property $path slack]}]]
    }
  }
  # Setup slack is read only once the hold paths are listed: reading it
  # times the design again and frees them (a crash in a probe)
  set count 0
  foreach miss $misses {
    lassign $miss name short
    if {[dict exists $skipped $name]} {
      continue
    }
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $guard + 3.0 * $short} {
      dict set skipped $name $setup
      continue
    }
    # The cell goes at the pin itself: at its instance's origin, the delay
    # cells of SRAM pins stood up to 80 um from them, and the address pins of
    # the partial-sum macros then missed setup by up to 118 ps (run 44)
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell [delay_cell $short] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ecohold_$inserted -net_name ecohold_net_$inserted
    incr inserted
    incr count
  }
  puts "eco: hold pass $pass, [llength $misses] endpoints under the margin, $count delay cells"
  if {!$count} {
    break
  }
}
foreach cell {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
  set_dont_use [get_lib_cells $cell]
}

# The larger buffers and the tie cells, after the last inserted cell
eco_setup_upsize 20.0
eco_slew_last
eco_check_drivers "after the hold cells, larger buffers and tie cells"
report_check_types -max_slew -max_capacitance -violators -scenes SS > $build/reports/eco_slew_last.txt
set channel [open $build/reports/eco_slew_last.txt]
puts "eco: [regexp -all {\(VIOLATED\)} [read $channel]] pins over 300 ps of slew or over their capacitance at SS after the last step"
close $channel
puts "eco: $inserted delay cells; [dict size $skipped] endpoints left for setup:"
dict for {name setup} $skipped {
  puts "eco:   $name setup slack $setup"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/eco_setup_after_cells.txt

# Only new cells move in legalisation
set changed_insts [legalize_changed]

# A net is touched where its pins changed, or where a cell on it was added,
# resized or moved; its wires come off
# Nets that an earlier attempt's detailed route named in DRT-1231 (below)
# lose their wires too
set stopped_file $build/reports/eco_stopped_nets.txt
set stopped_before [dict create]
if {[file exists $stopped_file]} {
  set channel [open $stopped_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      error "eco: $stopped_file names $name, which is no net of the design"
    }
    dict set stopped_before $name 1
  }
  close $channel
  puts "eco: [dict size $stopped_before] nets named by earlier attempts' DRT-1231 lose their wires"
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_key $net]
    || [dict exists $stopped_before $name]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[inst_changed [$iterm getInst]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed_insts cells added, resized or moved; $touched nets routed again"
# Read back from the database, the incremental router counts 2.4% of the
# resources used, but a total overflow of about 2,500, which its default 50
# rounds of rerouting do not clear:
# on run 36's detailed route the call ran over an hour without ending, and a
# probe with 5 rounds and -allow_congestion ended in 71 s with 2,536 left
# (runs/engine_run36.rst). The detailed router clears such crowding locally.
global_route -end_incremental -congestion_iterations 5 -allow_congestion -verbose

# The detailed route of an ECO can stop with DRT-1231 (a pin without an
# access point) on nets that the ECO did not touch ('signoff help closing',
# ECOs). The nets that its lines name lose their wires too, in a new run of
# the stage (below). A line that names no net, pin or cell of the design
# stops the stage. The lines are read from this stage's own log
# (logs/route.log, or ECO_LOG).
proc eco_stopped_nets {log_file} {
  set block [ord::get_db_block]
  set nets [dict create]
  set named 0
  set channel [open $log_file]
  foreach line [split [read $channel] "\n"] {
    if {![string match "*DRT-1231*" $line]} {
      continue
    }
    incr named
    # A name is tried as the log writes it (the database keeps the escapes
    # of bracketed names, as in u_code_in.g_buffer\[5\]...) and without its
    # backslashes
    foreach written [split $line " \t,;:()'\""] {
      set written [string trimright $written .]
      if {$written eq "" || [string match "DRT-*" $written]} {
        continue
      }
      set token $written
      if {[$block findNet $token] eq "NULL" && [$block findITerm $token] eq "NULL"
          && [$block findInst $token] eq "NULL"} {
        set token [string map {\\ ""} $written]
      }
      set net [$block findNet $token]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
        continue
      }
      set iterm [$block findITerm $token]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
        continue
      }
      set inst [$block findInst $token]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
          }
        }
      }
    }
  }
  close $channel
  if {!$named} {
    error "detailed route stopped, but $log_file has no DRT-1231 line"
  }
  return [dict values $nets]
}

# A detailed route that stops with DRT-1231 leaves the wires of its partial
# iteration in the database: run 44's third attempt in one session began with
# the 462 violations at which its second had stopped and ended 64 iterations
# later with 466. So a stop ends the session instead. The nets that its log
# names are added to reports/eco_stopped_nets.txt, and the Makefile runs the
# stage again from droute.odb, which takes those nets' wires off with the
# ECO's own.
if {$touched} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
    if {$message ne "DRT-1231"} {
      error "eco: detailed route stopped: $message"
    }
    set eco_log $build/logs/route.log
    if {[info exists ::env(ECO_LOG)]} {
      set eco_log $::env(ECO_LOG)
    }
    set stopped [eco_stopped_nets $eco_log]
    if {![llength $stopped]} {
      error "eco: detailed route stopped with DRT-1231 on no net of the design"
    }
    set channel [open $stopped_file a]
    foreach net $stopped {
      puts $channel [$net getName]
    }
    close $channel
    puts "eco: detailed route stopped with DRT-1231; [llength $stopped] nets named in it go to $stopped_file"
    exit 3
  }
}
check_antennas -report_file $build/reports/eco_antenna.rpt

save_checkpoint route
