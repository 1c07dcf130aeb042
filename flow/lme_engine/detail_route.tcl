# Engine detailed route and antenna check

source flow/common/open.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $build/global_route.odb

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

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

check_antennas -report_file $build/reports/antenna.rpt

save_checkpoint droute
