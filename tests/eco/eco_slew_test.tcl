# Test of the engine ECO's slew repair (flow/lme_engine/eco_slew.tcl) and of
# its driver check (flow/lme_engine/eco_check.tcl) on tests/cases/eco_slew_case.v
#
# ECO_TEST=repair: the repair at a 100 ps target must buffer the eight slow
#   loads and leave the inverter, whose own output is also over the target,
#   as the only driver of its net; the driver check must then pass.
# ECO_TEST=bad: a buffer inserted with the inverter's output among its load
#   pins, the edit that the repair must never make; the driver check must
#   stop the session. tests/eco/eco.mk runs both and reads their logs.

source flow/common/open.tcl
source flow/lme_engine/eco_slew.tcl
source flow/lme_engine/eco_check.tcl
file mkdir $build/reports

read_kit_lefs
read_corner_views {SS FF}
read_verilog tests/cases/eco_slew_case.v
link_design eco_slew_case
initialize_floorplan -die_area {0 0 400 60} -core_area {2 2 398 58} -site asap7sc7p5t

# The inverter at the left edge, the buffers 350 um to its right
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x 360
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_drv"} {
    $inst setLocation [expr {10 * $dbu}] [expr {round(10.8 * $dbu)}]
  } else {
    $inst setLocation [expr {$x * $dbu}] [expr {round(10.8 * $dbu)}]
    incr x 4
  }
  $inst setPlacementStatus PLACED
}
source $kit_dir/setRC.tcl
estimate_parasitics -placement

proc net_of {pin} {
  return [[[ord::get_db_block] findITerm $pin] getNet]
}

eco_check_drivers "test case as read"
set target 100.0
set driver_slew [get_property [get_pins u_drv/Y] slew_max]
if {$driver_slew <= $target} {
  error "test: the inverter's output slew $driver_slew ps is not over $target ps; the case tests nothing"
}
puts "test: inverter output slew $driver_slew ps at SS"

switch $::env(ECO_TEST) {
  repair {
    eco_slew_repair $target
    eco_check_drivers "after the slew repair"
    set net [net_of u_drv/Y]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] != 1 || ![string match ecoslew_* [lindex $loads 0]]} {
      error "test: the inverter's net [$net getName] drives {$loads}, not one inserted buffer"
    }
    set buffer [lindex $loads 0]
    for {set i 0} {$i < 8} {incr i} {
      set driven_by {}
      foreach iterm [[net_of u_load$i/A] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend driven_by [[$iterm getInst] getName]
        }
      }
      if {$driven_by ne $buffer} {
        error "test: u_load$i/A is driven by {$driven_by}, not by $buffer"
      }
    }
    puts "ECO TEST PASS: $buffer drives the eight loads; u_drv/Y drives $buffer alone"
  }
  bad {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins {u_drv/Y u_load0/A u_load1/A}] \
      -location {200 10.8} -buffer_name ecoslew_bad -net_name ecoslew_net_bad
    eco_check_drivers "after a buffer with the driver among its loads"
    puts "ECO TEST PASS: the driver check let the bad edit through"
  }
  default {
    error "test: ECO_TEST must be repair or bad, not $::env(ECO_TEST)"
  }
}
