# Driver check of the ECO's netlist edits (eco.tcl)
#
# Every signal net of the block that has a load must have exactly one driver,
# and no net may have more than one. A driver is a cell's output pin or an
# input port of the level; a load is a cell's input pin or an output port.
# insert_buffer given a net's driver among its load pins moves the driver
# onto the new buffer's output net, which then has two drivers, and leaves the
# buffer's input on a net with none: the netlist that sign-off's structure,
# equivalence and gate-level checks reject. The stage stops on the first such
# net, before legalisation or routing, and names the nets (at most ten).
proc eco_check_drivers {label} {
  set block [ord::get_db_block]
  set faults {}
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set sig [$net getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
      continue
    }
    incr nets
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "OUTPUT"} {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {$io eq "INPUT"} {
        incr loads
      } else {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($io)"
      }
    }
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {$io eq "INPUT"} {
        lappend drivers [$bterm getName]
      } elseif {$io eq "OUTPUT"} {
        incr loads
      } else {
        lappend drivers "[$bterm getName] ($io)"
      }
    }
    set fault ""
    if {[llength $drivers] > 1} {
      set fault "[$net getName]: [llength $drivers] drivers ([join $drivers {, }])"
    } elseif {$loads && ![llength $drivers]} {
      set fault "[$net getName]: $loads loads and no driver"
    }
    if {$fault ne ""} {
      incr count
      if {[llength $faults] < 10} {
        lappend faults $fault
      }
    }
  }
  if {!$nets} {
    error "eco: driver check ($label) found no signal net"
  }
  if {$count} {
    foreach fault $faults {
      puts "eco:   $fault"
    }
    error "eco: driver check ($label): $count of $nets signal nets have no driver for their loads or more than one driver"
  }
  puts "eco: driver check ($label): each of $nets signal nets with loads has one driver"
}
