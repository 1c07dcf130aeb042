# Engine repair at the global route's own parasitics, sourced by the global
# route stage right after its route
#
# The repair stage works at the placement's estimate, and the global route
# read very differently on some nets: on run 33, 46 ps worse on the partial-
# sum word walk (placement's BUFx2 and BUFx3 buffers driving 20 to 31 fF of
# routed wire), 80 ps on walk_read and 178 ps on the table broadcast into
# tile 0, where the routed nets run 2.4 times the distance between their
# pins; others read better, on upper layers. A larger margin at placement
# would buffer all of them alike. This stage instead repairs with the route's
# own parasitics (incremental.tcl): it writes the route's parasitics,
# repairs slew, setup to a margin and hold, legalizes only the cells that it
# added or resized, and routes again, in the router's incremental mode, only
# the nets that changed. On run 33's route this took 6.5 minutes and
# moved setup from +16.5 to +36.7 ps, hold from -15.7 to +5.0 ps and the slew
# misses from 869 to 11 (probe grr, runs/engine_run34.rst).

# It runs in the session of the route itself. Run 34's first form was a
# stage of its own that read the route back from its checkpoint: the router's
# incremental mode then knew only the rerouted nets' usage (1.6% of the
# resources against 22.1%), and the detailed route of its guides counted
# 141,728 violations at 50% of its first iteration, against 22,461 on run
# 33's route, and was stopped.

source flow/lme_engine/incremental.tcl

set spef_prefix $build/reports/route_repair
set margin 80

# One round repairs at the first route's parasitics, and routes again, in
# the router's incremental mode, the nets that it changed. Run 37's round
# (1,943 slew buffers, 395 hold buffers, 2,848 cells) ended at +33.5 ps before
# that route, which then left 139 overflow (one track over in each gcell,
# M3 74, M5 25, M6 17, M4 14, M7 9) and read -84.9 ps on three broadcast pins
# of tile 3 (runs/engine_run37.rst). The incremental route reroutes only the
# nets that the repair changed, so it cannot move others out of the way.
# Tried and withdrawn:
# - a second round at the incremental route's parasitics (run 39): 72 cells
#   more, 157 overflow, -39.9 ps;
# - a whole route again after the round (run 40): after 18 extra iterations
#   of 2 to 3 minutes, the 19th ran over 16 minutes in the router's 3-D maze
#   route (gdb: FastRouteCore::mazeRouteMSMDOrder3D) and was stopped.
# Run 37's detailed route of such a route (139 overflow) ended with 0
# violations after 12 iterations in 1 h 35 min, so the stage accepts up to
# max_overflow of it, reports it, and stops beyond that (below).
#
# Run 36's route read 11 pins over the slew limit here and 776 at extraction
# after its detailed route, so slew and capacitance keep a wider margin than
# the 20% that left them.
#
# The incremental route's stock 50 rounds of rerouting did not end in 42
# minutes on run 37's first try, so it gets the first route's 30. It writes
# its congestion report to the first route's file, which global_route.tcl
# has checked and removed.
set max_overflow 200

estimate_parasitics -global_routing -spef_file $spef_prefix.spef
read_route_parasitics $spef_prefix
record_placement
global_route -start_incremental
repair_design -max_wire_length 150 -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $margin -sequence $::env(REPAIR_MOVES)
repair_hold
source flow/lme_engine/scan_hold.tcl
set changed [legalize_changed]
file delete $congestion_report
global_route -end_incremental -resistance_aware -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
puts "route repair: $changed cells added or resized, their nets routed again"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {SS FF} {
  file delete ${spef_prefix}_$corner.spef
}

# The overflow that the incremental route leaves, summed over the gcell
# edges of its report (lines such as "comment: capacity:17 usage:18
# overflow:1"); a line that does not parse stops the stage, and so does a
# report without such lines
set overflow 0
set worst 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set text [read $channel]
  close $channel
  set edges 0
  foreach line [split $text "\n"] {
    if {![string match "*capacity:*usage:*" $line]} {
      continue
    }
    if {![regexp {(?:overflow|congestion):(-?[0-9]+)} $line -> over]} {
      error "unparsed line in $congestion_report: $line"
    }
    incr edges
    incr overflow $over
    set worst [expr {max($worst, $over)}]
  }
  if {!$edges} {
    error "$congestion_report lists no congested gcell"
  }
  file copy -force $congestion_report $build/reports/congestion_repair.rpt
}
puts "route repair: overflow $overflow, at most $worst tracks over in a gcell edge"
if {$overflow > $max_overflow} {
  save_checkpoint global_route_overflow
  error "route repair's incremental route left $overflow overflow, over $max_overflow"
}

report_checks -path_delay max -group_path_count 10 -format end -digits 1
