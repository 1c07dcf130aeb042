# Slew repair of the routed engine, part of the route stage's ECO (eco.tcl)
#
# At the detailed route's own extraction, run 49 had 140 input pins over the
# 320 ps slew limit at SS (reports/eco_slew_before.txt):
# - 64 wd_in pins of LUT SRAM 4 on one TIELO cell (synthesis maps each
#   constant to one tie cell), 513 ps at the far pins;
# - the inputs of broadcast repeaters 120 to 155 um from a BUFx16f or BUFx12f
#   repeater, whose own output slew is about 20 ps: the wire, not the driver,
#   makes the slew;
# - a few nets whose BUFx2 or BUFx3 driver has an output slew of 200 to
#   320 ps itself.
# Each kind gets its own repair, and every cell that the
# repair adds or resizes is legalised with the hold cells (eco.tcl); the
# nets that they touch are routed again with the hold cells' nets.

# A point on the way from (x0, y0) to (x1, y1) (um) that lies outside every
# block and SRAM with its halo: on the straight line first, then on either
# L-shaped path (along x first, then along y first), each tried at the
# middle first and then ever nearer to either end. Returns {} if none is free.
proc eco_free_point {x0 y0 x1 y1 halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
  }
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set fractions {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75}
  set candidates {}
  foreach t $fractions {
    lappend candidates [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
  }
  foreach first {x y} {
    foreach t $fractions {
      # Distance along the path, split between its two legs
      set along [expr {$t * ($dx + $dy)}]
      set leg [expr {$first eq "x" ? $dx : $dy}]
      if {$along <= $leg} {
        set part [expr {$leg > 0 ? $along / $leg : 0.0}]
        if {$first eq "x"} {
          lappend candidates [list [expr {$x0 + $part * ($x1 - $x0)}] $y0]
        } else {
          lappend candidates [list $x0 [expr {$y0 + $part * ($y1 - $y0)}]]
        }
      } else {
        set rest [expr {$first eq "x" ? $dy : $dx}]
        set part [expr {$rest > 0 ? ($along - $leg) / $rest : 0.0}]
        if {$first eq "x"} {
          lappend candidates [list $x1 [expr {$y0 + $part * ($y1 - $y0)}]]
        } else {
          lappend candidates [list [expr {$x0 + $part * ($x1 - $x0)}] $y1]
        }
      }
    }
  }
  foreach point $candidates {
    lassign $point x y
    set inside 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return $point
    }
  }
  return {}
}

proc eco_pin_point {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pins over the given slew (ps) at SS, grouped by net. Returns a dict of
# net name -> list of the net's input pins over (its loads); a net whose only
# pin over is its driver's output maps to an empty list. The driving pins
# over go to ::eco_slow_drivers (net name -> pin name) and the design's ports
# over to ::eco_slow_ports, so that no driver is ever given to
# insert_buffer as a load: a driver among the load pins moves onto the new
# buffer's output net, which then has two drivers, and leaves the buffer's
# input undriven. The SDC's own limit is tightened to the target for this
# listing only; the stage saves no constraints.
proc eco_slew_violators {target report} {
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators -scenes SS > $report
  set by_net [dict create]
  set ::eco_slow_drivers [dict create]
  set ::eco_slow_ports {}
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        if {[get_ports -quiet $name] eq ""} {
          error "eco: slew report names $name, which is no pin or port of the design"
        }
        lappend ::eco_slow_ports "$name ([get_property [get_ports $name] direction])"
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        dict lappend by_net [$net getName] $name
      } elseif {$direction eq "output"} {
        dict set ::eco_slow_drivers [$net getName] $name
        if {![dict exists $by_net [$net getName]]} {
          dict set by_net [$net getName] {}
        }
      } else {
        error "eco: slew report names $name, a pin of direction $direction"
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unread line of the slew report: $line"
    }
  }
  return $by_net
}

# The net's driving instance terminal, or NULL
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Larger buffers for a weak driver, by the same threshold voltage. In a
# probe on run 49, BUFx3 to BUFx6f left a 135 um net at 321 ps.
set ::eco_upsize {BUFx2 BUFx8 BUFx3 BUFx8 BUFx4 BUFx10 BUFx4f BUFx10 BUFx5 BUFx12}

proc eco_slew_repair {target} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net [eco_slew_violators $target $build/reports/eco_slew_before.txt]
  set pins 0
  dict for {name names} $by_net {
    incr pins [llength $names]
  }
  puts "eco: slew over $target ps at SS before repair: $pins input pins on [dict size $by_net] nets,\
    [dict size $::eco_slow_drivers] of the nets' drivers, [llength $::eco_slow_ports] ports"

  # Nets of tie cells are split last (eco_tie_repair)
  set ::eco_tie_ports {}
  dict for {name names} $by_net {
    set driver [eco_net_driver [$block findNet $name]]
    if {$driver ne "NULL" && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
      lappend ::eco_tie_ports [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
      dict unset by_net $name
    }
  }

  set resized 0
  set ::eco_resizes {}
  set buffers 0
  set left {}
  dict for {name names} $by_net {
    set net [$block findNet $name]
    set driver [eco_net_driver $net]
    if {$driver eq "NULL"} {
      lappend left "$name (no driving cell)"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set driver_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set slew [get_property $driver_pin slew_max]
    if {$slew > 0.5 * $target && [regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size vt]
        && [dict exists $::eco_upsize $size]} {
      # The driver's own output is slow: a larger buffer in its place, in
      # the last step (eco_slew_last)
      lappend ::eco_resizes [list [$inst getName] [dict get $::eco_upsize $size]$vt]
      incr resized
      continue
    }
    if {![llength $names]} {
      lappend left "$name (only the driver's own pin [dict get $::eco_slow_drivers $name] over, on a $master)"
      continue
    }
    # The wire is slow: a buffer halfway to the slow loads, driving them alone
    lassign [eco_pin_point $driver_pin] x0 y0
    set sx 0.0
    set sy 0.0
    set load_pins {}
    foreach load $names {
      set pin [get_pins $load]
      lappend load_pins $pin
      lassign [eco_pin_point $pin] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x1 [expr {$sx / [llength $names]}]
    set y1 [expr {$sy / [llength $names]}]
    set point [eco_free_point $x0 $y0 $x1 $y1 0.1]
    if {![llength $point]} {
      lappend left "$name (no free place between driver and loads)"
      continue
    }
    set vt L
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_$vt -load_pins $load_pins -location $point \
      -buffer_name ecoslew_$buffers -net_name ecoslew_net_$buffers
    incr buffers
  }
  puts "eco: slew repair: $buffers buffers; $resized drivers to resize and [llength $::eco_tie_ports] tie nets to split in the last step"
  dict for {name pin} $::eco_slow_drivers {
    puts "eco:   driver over the target: $pin on $name (not a load of any inserted buffer)"
  }
  foreach port $::eco_slow_ports {
    lappend left "port $port (no port is buffered here)"
  }
  foreach item $left {
    puts "eco:   slew left on $item"
  }
  set after [eco_slew_violators $target $build/reports/eco_slew_after.txt]
  set pins 0
  dict for {name names} $after {
    incr pins [llength $names]
  }
  puts "eco: slew over $target ps at SS after repair (changed nets estimated, drivers not yet resized, tie nets not yet split):\
    $pins input pins on [dict size $after] nets, [dict size $::eco_slow_drivers] of the nets' drivers, [llength $::eco_slow_ports] ports"
}

# Weak repeaters on the paths that miss setup at SS, or meet it by less than
# the target (ps), go on the last step's list of larger buffers. Run 49's
# worst path at its extraction (-6.3 ps into u_tile_0/lut_data[1089]) ran
# through a BUFx3, a BUFx2 and a BUFx3 of the broadcast (101, 146 and 106 ps).
proc eco_setup_upsize {target} {
  set listed [dict create]
  foreach item $::eco_resizes {
    dict set listed [lindex $item 0] 1
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
  set count 0
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![dict exists $listed $name] && [regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size vt]
          && [dict exists $::eco_upsize $size]} {
        lappend ::eco_resizes [list $name [dict get $::eco_upsize $size]$vt]
        dict set listed $name 1
        incr count
      }
    }
  }
  puts "eco: [llength $paths] endpoints under $target ps of setup slack at SS; $count weak repeaters on them to resize in the last step"
}

# The last step of the slew repair, after the hold cells. Each listed driver
# gets its larger buffer, and each listed tie net one tie cell for each load,
# beside the load's pin (the wd_in pins lie on an SRAM's edge); synthesis
# gives the engine a single tie cell. replace_cell and repair_tie_fanout edit
# the database outside the parasitics' bookkeeping, and a later
# insert_buffer then stopped with EST-0104 (inconsistent parasitics state)
# in a probe, even with the parasitics read again in between; so nothing is
# inserted after this.
proc eco_slew_last {} {
  foreach item $::eco_resizes {
    lassign $item name cell
    replace_cell [get_cells $name] [lindex [get_lib_cells $cell] 0]
  }
  foreach port [lsort -unique $::eco_tie_ports] {
    repair_tie_fanout -separation 1.0 $port
  }
  puts "eco: slew repair's last step: [llength $::eco_resizes] drivers resized, [llength [lsort -unique $::eco_tie_ports]] tie nets split"
}
