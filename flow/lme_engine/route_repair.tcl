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

# Two rounds, each repairing at the parasitics of the route before it. The
# repair cannot reach the 80 ps margin on a few paths (code_valid into
# u_code_in.chunk: a 420 ps input budget, then five gates, all SLVT
# already). Run 37's first round ended at +33.5 ps before its incremental
# route, which then left 139 overflow and read -84.9 ps on three broadcast
# pins of tile 3 and 34 pins over the slew limit; the second round repairs
# those few nets.
#
# Run 36's route read 11 pins over the slew limit here and 776 at extraction
# after its detailed route, so slew and capacitance keep a wider margin than
# the 20% that left them.
#
# The incremental route's stock 50 rounds of rerouting did not end in 42
# minutes on run 37's first try, so it gets the first route's 30. It writes
# its congestion report to the first route's file, which global_route.tcl
# has checked and removed.
proc repair_round {round} {
  global build spef_prefix margin congestion_report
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
  puts "route repair $round: $changed cells added or resized, their nets routed again"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner {SS FF} {
    file delete ${spef_prefix}_$corner.spef
  }
}

repair_round 1
repair_round 2

# A route with overflow is kept aside for study and stops the stage
if {[file exists $congestion_report]} {
  save_checkpoint global_route_overflow
  error "route repair's incremental route left overflow, listed in $congestion_report"
}

report_checks -path_delay max -group_path_count 10 -format end -digits 1
