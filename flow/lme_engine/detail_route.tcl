# Engine detailed route and antenna check
#
# The floorplan puts the SRAMs on the standard-cell row grid (0.27 um), and
# there every SRAM's signal pins lie 12 nm off the M4 tracks (origin 0.012 um,
# pitch 0.048 um; the kit's pins sit 0.060 um plus a multiple of 0.144 um
# above the macro's edge). The router then found no track through any of them
# (DRT-0419), and run 27's first detailed route stopped in its first
# iteration when its maze search found no way out of three pins of the
# codebook SRAM (DRT-0255). Each SRAM is therefore moved in y, by the least
# distance, until its pins' centres lie on M4 tracks. That is 12 nm or less,
# inside the 1.08 um halo where no cell stands, and smaller than a global
# route cell, so the stored guides stay valid. The grid's M4-to-M5 vias on
# the SRAMs' 96 nm supply bars stay inside them.

source flow/common/open.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $build/global_route.odb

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
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend offsets [expr {($centre - $origin) % $step}]
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} {
    error "[$inst getName]: its signal pins lie at [llength $offsets] offsets from the M4 tracks"
  }
  set offset [lindex $offsets 0]
  set move [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $move}]
  $inst setPlacementStatus $status
  puts [format "%s: moved by %.3f um onto the M4 tracks" [$inst getName] [expr {double($move) / [$block getDbUnitsPerMicron]}]]
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

check_antennas -report_file $build/reports/antenna.rpt

save_checkpoint route
