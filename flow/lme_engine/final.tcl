# Engine final database, netlist, DEF and parasitics, then routed timing at
# SS and FF
#
# The database and the DEF are written before extraction, which drops the
# router's patches.

source flow/common/open.tcl

read_db $build/fill.odb
global_connect
save_checkpoint final
write_def $build/final.def

# Fill, taps and end caps have no signal pins and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef

# Routed timing, each corner with its own copy of the parasitics
read_corner_views {SS FF}
read_built_sdc
source flow/lme_engine/scan_enable.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}

set report $build/reports/final
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $report.setup_endpoints
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup_paths
report_checks -path_delay min -scenes FF -group_path_count 20 -format end > $report.hold_endpoints
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
report_clock_skew -setup -digits 1 > $report.skew
check_setup -verbose > $report.check_setup

# Summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set summary [open $report.summary w]
foreach corner {SS FF} {
  puts $summary [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts $summary [format "cells %d, SLVT %d, standard-cell area %.1f um2, utilization %.1f%%" $cells $slvt $area \
  [expr {100 * $area / ([$core dx] * [$core dy] / $dbu / $dbu)}]]
close $summary
