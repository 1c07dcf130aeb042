# Engine detailed route and antenna check

source flow/common/open.tcl
set_thread_count $::env(ROUTE_THREADS)

# The route goes in parts, each a session of its own that saves what it
# reached, so that a route longer than a working session (run 36: 5 h 14 min)
# can go on from its last part. A part starts from the saved route when that
# was made from the same inputs (the stage's stamp), so the result depends on
# the parts' lengths and the thread count only. On the tile, a route stopped
# after three iterations at 1,086 violations went on from the saved route at
# 1,189 after its first iteration (9,833 from the global route).
#
# A part runs the first three iterations of the router's schedule
# (-droute_end_iter 2), which starts again in each part. Below 2,000
# violations a part runs the whole schedule, whose late passes cleared run
# 36's last 53.
set part_iterations 2
set last_part_below 2000
set partial $build/droute_partial.odb
set partial_key $build/droute_partial.key
set channel [open $build/stamps/droute]
set key [string trim [read $channel]]
close $channel
set resume 0
if {[file exists $partial] && [file exists $partial_key]} {
  set channel [open $partial_key]
  set resume [expr {[lindex [split [string trim [read $channel]] "\n"] 0] eq $key}]
  close $channel
}
if {$resume} {
  set channel [open $partial_key]
  set left [lindex [split [string trim [read $channel]] "\n"] 1]
  close $channel
  puts "detailed route: going on from the saved route, $left violations"
  if {$left < $last_part_below} {
    set part_iterations 64
  }
  read_db $partial
} else {
  read_db $build/global_route.odb
}

# Every SRAM signal pin must sit on an M4 track, or the router finds no way
# into it (DRT-0419, and DRT-0255 in run 27's first attempt). The floorplan
# places the macros on the 2.16 um period that holds for both grids.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $m4]
if {[$grid getNumGridPatternsY] != 1} {
  error "M4 has [$grid getNumGridPatternsY] track patterns in y; one was expected"
}
lassign [$grid getGridPatternY 0] origin count step
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step} {
      error "[$inst getName]/[[$iterm getMTerm] getName] lies off the M4 tracks"
    }
  }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set drc_report $build/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $part_iterations

set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations} {
  write_db $partial.part
  file rename -force $partial.part $partial
  set channel [open $partial_key w]
  puts $channel $key
  puts $channel $violations
  close $channel
  puts "detailed route: $violations violations left after this part"
  exit 3
}

check_antennas -report_file $build/reports/antenna.rpt

save_checkpoint droute
file delete $partial $partial_key
