run,level,stage reached,setup WNS ps,setup TNS ps,hold,overflow,DRC,cells,SLVT cells,cell area um2,record
1,lme_tile,detailed placement,-2.7,-3.0,not run,not run,not run,,1,,tile_scan_enable.rst
2,lme_tile,detailed placement,-162.4,-91911,not run,not run,not run,,,,tile_scan_enable.rst
3,lme_tile,detailed placement,-0.7,-0.7,not run,not run,not run,22973,1,2962,tile_guidance.rst
4,lme_tile,global placement (GPL-0301),,,not run,not run,not run,,,,tile_guidance.rst
5,lme_tile,detailed placement,-0.1,-0.1,not run,not run,not run,,1,,tile_guidance.rst
6,lme_tile,detailed placement,44.2,0,not run,not run,not run,24026,303,3043,tile_margin.rst
7,lme_tile,detailed placement,42.7,0,not run,not run,not run,23920,169,3033,tile_margin.rst
8,lme_engine,detailed placement,-26.0,-589.0,not run,not run,not run,54970 with taps,423,,engine_first_place.rst
9,lme_engine,detailed placement,-268.2,-47621,not run,not run,not run,45696,862,7321,engine_first_place.rst
10,lme_engine,detailed placement,32.1,0,not run,not run,not run,39357,21,6878,engine_rtl_timing.rst
11,lme_tile,detailed placement,43.9,0,not run,not run,not run,25167,152,3218,ci_first.rst
12,lme_engine,detailed placement,-119.6,-14815,not run,not run,not run,45500,679,7117.6,engine_tile_guidance.rst
13,lme_engine,global placement (GPL-0305),,,not run,not run,not run,,,,engine_tile_guidance.rst
14,lme_engine,detailed placement,-40.5,-68.2,not run,not run,not run,40787,42,6932.0,engine_tile_guidance.rst
15,lme_engine,global placement (GPL-0305),,,not run,not run,not run,,,,engine_tile_guidance.rst
16,lme_engine,detailed placement,9.5,0,not run,not run,not run,41046,29,7326.7,engine_tile_guidance.rst
17,lme_tile,global route (stopped after 30 min),25.0,0,9.7,32981,not run,,,3702.0,tile_pin_edge.rst
18,lme_tile,detailed placement,43.5,0,not run,not run,not run,25123,100,3224.3,ci_faults.rst
19,lme_tile,sign-off (gatesim and record fail),23.2,0,3.4,0,0,26007,304,3377.1,tile_route.rst
20,lme_tile,sign-off (SIGNOFF PASS),23.2,0,3.4,0,0,26007,304,3377.1,tile_signoff.rst
21,lme_engine,repair after clock tree (global route stalled),-99.4,-1487.1,4.7,1098 (probe),not run,47738,878,8167.2,engine_route.rst
22,lme_engine,global route (no overflow; its repair still running at the stop),-627.2,,-42.5,0,not run,40906 placed,425,7160.0,engine_run22.rst
23,lme_engine,repair after clock tree (global route running),-94.5,-560.6,4.2,,not run,40543 placed,256,7167.4,engine_run22.rst
24,lme_engine,global route (placed tile's views; stock route stopped at 26 overflow),-253.4,-7558.9,-14.5,26,not run,,,,engine_run24.rst
25,lme_engine,global route (0 overflow; its repair stopped for run 26),-105.3,-8725.5,5.0,0,not run,,,,engine_run24.rst
26,lme_engine,global route after its repair (0 overflow; detailed route not run),-441.2,-11085.5,-51.2,0,not run,,,,engine_run24.rst
27,lme_engine,detailed route (0 violations) to GDS and a whole sign-off run,-437.2,-10911.6,-57.3,0,"362 M6.W.2 and 15,370 V6.S in 331 of 1,653 windows",52968,672,8824.4,engine_run27.rst
28,lme_engine,power grid (drop before placement 4.21% at the tiles; SRAMs 1.80%),,,not run,not run,not run,,,,engine_grid.rst
29,lme_engine,global route after its repair (0 overflow; grid drop before placement 1.86%; detailed route not run),-55.4,-1288.4,-29.7,0,not run,58498,632,9613.2,engine_run29.rst
30,lme_tile,whole sign-off run with its own bench (SIGNOFF PASS),+23.2,0,+3.4,0,0,26007,304,3377.1,tile_signoff.rst
31,lme_engine,"global route, stopped in its first route; figures from its repair stage at placement parasitics (repeaters at most 100 um apart: 6,713 buffers on 5,438 nets; tree: top registers 610.0 to 672.6 ps)",-28.2,-33.5,-18.3,not reached,not run,,,,engine_run31.rst
32,lme_engine,first global route with resistance-aware layers (0 overflow); its repair on global-route parasitics stopped,+4.2,0,-14.2,0,not run,,,,engine_run31.rst
33,lme_engine,"global route with resistance-aware layers after repair to a 60 ps margin (0 overflow; 869 pins over the slew limit; detailed route not run, bar +50 ps not met)",+16.5,0,-15.7,0,not run,57988,540,9633.3,engine_run31.rst
34,lme_engine,"global route with the repair at its own parasitics in the route's session (0 overflow; 11 pins over the slew limit; 2,732 nets rerouted incrementally); detailed route started (bar +50 ps missed for the third time)",+36.7,0,+5.0,0,not run,59355,613,9934.3,engine_run34.rst
35,lme_tile,"whole sign-off run again on the same build as run 30, with --record (SIGNOFF PASS, 27 passed)",+23.2,0,+3.4,0,0,26007,304,3377.1,engine_run34.rst
36,lme_engine,"detailed route of run 34's global route (0 violations and 0 antenna violations after 28 iterations, 5 h 14 min on 14 threads); timed at extraction before the ECO; 776 slew violations found by the ECO's repair",+13.0,0,-41.5,0,0 router violations,,,,engine_run36.rst
37,lme_engine,"global route with M4 and M6 held back 15% and 10% and one repair round (first route 0 overflow, +26.0 ps, hold -15.5 ps; after the repair's incremental route 139 overflow); its detailed route, started against the overflow rule as a measure, reached 0 violations after 12 iterations in 1 h 35 min (run 36: 28 in 5 h 14 min) and its database was lost to an edit of the running script",-84.9,-135.0,+4.2,139,0 router violations (database lost),,,,engine_run37.rst
38,lme_tile,"rebuilt from the committed files on a new machine, whole sign-off run (SIGNOFF PASS, 28 passed)",+23.2,0,+3.4,0,0,26007,304,3377.1,engine_run37.rst
39,lme_engine,"global route with two repair rounds; the second round's incremental route left 157 overflow and the stage stopped (route kept aside, detailed route not run)",-39.9,-39.9,+5.0,157,not run,,,,engine_run37.rst
40,lme_engine,"global route with a whole route after one repair round; stopped in the whole route's 19th extra iteration (3-D maze route, over 16 min); no database",-84.9,-135.0,+4.2,139 (before the whole route),not run,,,,engine_run40.rst
41,lme_engine,"detailed route of run 37's global route (0 violations, 0 antenna violations, 1 h 28 min on 14 threads), no ECO (its detailed route counted 2,546,065 violations at 30% of its first iteration and was stopped), fill, GDS, views and a whole sign-off run",-190.6,-585.7,-34.0,139,SIGNOFF,60339,619,10136.5,engine_run40.rst
42,lme_tile,"whole sign-off run again on the same build, in run 41's make signoff (SIGNOFF PASS, 27 passed, --record)",+23.2,0,+3.4,0,0,26007,304,3377.1,engine_run40.rst
43,lme_engine,"global route with M3 held back 0.3 and one repair round (3,020 cells added or resized, 401 hold buffers); not routed in detail this session",+28.3,0,+5.1,14,not run,,,,engine_run43.rst
44,lme_engine,"detailed route of run 43's global route (0 violations, 1 h 39 min on 14 threads), route-stage ECO (405 delay cells, its detailed route ended with 466 violations after two DRT-1231 stops), fill, GDS, views and make signoff (engine part; hold -6.6 ps at FF on 21 port paths, 57 slew pins, IR 5.97%, 3 LVS shorts)",+10.3,0,-6.6,14,466 (router),,,,engine_run44.rst
45,lme_tile,"whole sign-off run again on the same build, in run 44's make signoff (SIGNOFF PASS, 26 passed; lock N/A in the clone it ran in; --record)",+23.2,0,+3.4,0,0,26007,304,3377.1,engine_run44.rst
46,lme_tile,"rebuilt from the committed files on a new machine (same as runs 30 and 38), whole sign-off run with the shift SDC's case on the scan flops' SE pins (SIGNOFF PASS, 28 passed; shift setup +5,976.7 ps, hold +3.4 ps)",+23.2,0,+3.4,0,0,26007,304,3377.1,engine_run46.rst
47,lme_engine,"rebuilt from synthesis with the reset repairs (c384601) and M8 pairs at a sixth of the pitch; global route: first route 45 min, 0 overflow; after the route repair's incremental route broadcast nets detoured; not routed in detail",-145.9,-488.7,+3.0,9,not run,,,,engine_run46.rst
48,lme_engine,"control: the same synthesis with the grid before 5729cce, to global route; not routed in detail",+15.2,0,-9.4,3,not run,,,,engine_run46.rst
49,lme_engine,"the same synthesis with M8 pairs at a third of the pitch over the whole core (843fe24); global route, then detailed route (0 violations, 2 h 02 min on 14 threads); ECO and sign-off not run",+3.1,0,-7.2,0,0 (router),,,,engine_run46.rst
50,lme_engine,"run 49's detailed route through the route stage's ECO (772e62b: 327 hold cells, 73 slew buffers, 51 larger buffers, 64 tie cells; its route 0 violations in one attempt), fill, GDS, views and a whole sign-off run (SIGNOFF FAIL, 26 passed; failed ir on a stale pending row, the drop 1.79% and 1.88%; open slack (hold only) and electrical, 12 slew pins)",+11.2,0,-4.6,0,0,61093,687,10246.2,engine_run50.rst
51,lme_tile,"whole sign-off run again on run 46's layout, beside run 50's engine (SIGNOFF PASS, 27 passed, --record)",+23.2,0,+3.4,0,0,26007,304,3377.1,engine_run50.rst
52,lme_tile,"rebuilt from synthesis to GDS and views in a clean clone at the Makefile's default thread counts (THREADS=4), for run 53; the final stage's own figures, as run 46's; whole sign-off run at 05b792f (SIGNOFF PASS, 26 passed, --record); sign-off's figures",+23.2,0,+3.4,0,0,26007,304,3377.1,engine_run53.rst
53,lme_engine,"rebuilt from synthesis at the Makefile's default thread counts (c5249d2): global route overflow 1, setup -95.9 ps; detailed route 0 violations (12 iterations, 2 h 20 min on 14 threads); route stage ECO with the driver check passing at its three points (the old slew repair stopped on the failed sign-off's eight nets), its route 0 violations at the second attempt (8 iterations, 1 h 29 min; the first stopped with DRT-1231); fill, GDS, views and a whole sign-off run (SIGNOFF OPEN, 26 passed; open slack (setup -7.9 ps at SS on one tile port) and electrical (23 slew pins at SS); --record); sign-off's figures",-7.9,-7.9,+1.4,1,0,61180,681,10267.3,engine_run53.rst
