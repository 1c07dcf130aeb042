Runs 37 to 39: both levels rebuilt, and a global route that leaves the detailed router room
===========================================================================================

The build folder of the earlier sessions was gone at the start of this one,
so both levels were rebuilt from the committed files, from synthesis. Run 36's
detailed route (``droute.odb``) went with it.

Run 37: the engine to global route with M4 and M6 held back
-------------------------------------------------------------

Run 36's detailed route took 28 iterations and 5 h 14 min, four times run
27's. Per um of wire, its first iteration found most violations on M4 and M2
(0.022 and 0.021) and then on M6 (0.011), and the global route had given M4
and M6 nearly in full (adjustments 0.05 and 0.0). Run 37 (commit 892cabd)
holds back 15% of M4 and 10% of M6, and its route repair keeps a 30% slew
and 20% capacitance margin, since run 36's route read 11 pins over the slew
limit at global route and 776 at extraction. The tile it reads is run 38's.

The engine's synthesis, floorplan, placement, clock tree and repair repeated
run 33's figures (repair: setup -6.5 ps, hold -18.5 ps; top registers 610.0
to 672.6 ps). The first global route ended without overflow after 11 extra
iterations (30 min), using 23.51% of the resources (M4 27.16%, M6 26.84%),
and read setup +26.0 ps and hold -15.5 ps (run 34: +16.5 ps and -15.7 ps).
The route repair then inserted 1,943 slew buffers on 1,736 nets (1,783 slew
violations at 30%), repaired setup from +29.7 to +33.5 ps and hold from
-16.4 to +5.0 ps with 395 hold buffers.

Its incremental route with the stock 50 rounds had written nothing 42 min
later (gdb: ``FastRouteCore::mazeRouteMSMDOrder3D`` under
``GlobalRouter::endIncremental``) and was stopped. Given 30 rounds (commit
fd8633c, rerun from the first route) it ended, but left overflow::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M3      2445794    543704    22.23%       1 /  2 /  74
   M4      2713060    705886    26.02%       1 /  1 /  14
   M5      2846882    591562    20.78%       1 /  1 /  25
   M6      2722503    846350    31.09%       1 /  1 /  17
   M7      2589715    532220    20.55%       1 /  1 /   9
   Total  15218881   3667181    24.10%       5 /  6 / 139

and read::

   route repair: 2848 cells added or resized, their nets routed again
   worst slack max -84.9
   worst slack min 4.2
   tns max -135.0

Only three endpoints failed, all broadcast pins of tile 3
(``lut_data[57]`` -84.9 ps, ``[148]`` -43.3 ps, ``[361]`` -6.7 ps), and 34
pins were over the slew limit (worst ``wire48614/A``, 744.6 ps). Each
overflowing gcell was one track over. The stage's overflow check did not
see it: the incremental route writes its report to the first route's file,
which the stage had already checked. So the stage saved its route, and the
detailed route began on it, against the rule of starting only without
overflow. It ran as a measure of the new layer adjustments, not as a route
to sign off.

The detailed route of run 37's route
------------------------------------

On 14 threads, beside the next global route:

==================  ==========  ==========  ==========
first iteration     run 27      run 36      run 37
==================  ==========  ==========  ==========
violations           34,974      43,617      29,004
minutes                            39          25
==================  ==========  ==========  ==========

Run 37's first iteration by layer::

   Viol/Layer      M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   CutSpcTbl        0     0     0   470     0   613     0   358     0   622     0
   EOL            542     0   214     0   586     0   229     0   126     0    33
   Metal Spacing  372     0   652     0   760     0   312     0   936     0   188
   Recheck       2323     0  1964     0  1500     0   878     0   665     0   226
   Short          942    68   414    38  1199    79   664    41  1473    81   620
   eolKeepOut    3135     0   725     0  3004     0  1095     0   619     0   220

M4's shorts and end-of-line keep-outs fell from 2,783 and 6,065 (run 34's
first iteration) to 1,199 and 3,004, and M6's shorts from 3,666 to 1,473.
The next iterations, against run 36's::

   iteration          0       1       2      3
   run 36 violations  43,617  21,023  19,570  6,938
   run 36 minutes     39      59      30      21
   run 37 violations  29,004   7,474   6,581    905
   run 37 minutes     25      34      14       8

After four iterations run 37's route stood at 905 violations in 81 minutes,
where run 36's stood at 6,938 in 149 and reached 585 only after its tenth
iteration. Of the 905, 117 were end-of-line keep-outs and 80 shorts on M4,
and M6 had 31.

The route went on to 0 violations::

   iteration   4    5    6    7   8   9   10  11
   violations  272  147  47   18  6   5   5   0

``detailed_route`` took 1 h 34 min 38 s of wall time for its twelve
iterations (13 h 46 min of processor time, peak 31.5 GB), against run 36's
5 h 14 min for 28, with 2,100,525 um of wire (M2 256,367, M3 328,002, M4
415,061, M5 337,241, M6 469,610, M7 294,240) and 980,461 vias. So holding
back part of M4 and M6 cut the detailed route to less than a third of its
time, on a route that also carried 139 overflow.

The database was lost. The engine's detailed route script was rewritten for
a route in parts (below, since withdrawn) while this route ran, and the running session,
evidently reading on in the new file after ``detailed_route`` returned, stopped
with ``Error: detail_route.tcl, 41 can't read "channel": no such variable``
before saving, and make deleted the target. The antenna check did not run,
and this route was never timed. A stage's scripts are not to be edited
while it runs.

Run 39: two repair rounds
-------------------------

``route_repair.tcl`` now repairs twice, each round at the parasitics of the
route before it, so that the second round takes the few nets that the first
round's incremental route detoured, and the overflow check reads the file
that the incremental route writes (commit 7590316). Its first round repeated run 37's exactly (2,848
cells, -84.9 ps, 139 overflow). The second found 221 slew violations and 3
hold endpoints, resized 101 cells and inserted 45 buffers (36 for slew, 6
for setup, 3 for hold), and its incremental route read::

   route repair 2: 72 cells added or resized, their nets routed again
   worst slack max -39.9
   worst slack min 5.0
   tns max -39.9

with 157 overflow (M3 89, M5 29, M6 18, M4 15, M7 6), again one track over
in each gcell. The check now saw it, and the stage stopped with its route
kept as ``global_route_overflow.odb``. So the incremental route cannot clear
the overflow that the repair's new cells bring with M4 and M6 held back, and
the nets that it detours around it miss setup. Most of the overflow is on
M3, whose adjustment did not change. Run 39's route has no detailed route.

Run 38: the tile rebuilt and signed off again
---------------------------------------------

``make tile-gds tile-views`` repeated run 30's tile exactly: 26,007 cells,
304 SLVT, 3,377.1 um2 of standard cells, the router's counts 9,833, 1,395,
1,086, 23, 1, 1, 0. ``make signoff-lme_tile SIGNOFF_CORES=6`` on it ended in
438 s::

   figures: setup_slack_ns=0.023185 hold_slack_ns=0.003354 power_mw=24.424 die_area_um2=6298.6 synth_cells=24063
   SIGNOFF PASS lme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The timing ECO on a routed database
-----------------------------------

Run 36's ECO counted 741,411 violations at 20% of its detailed route. Probes
on the routed tile (``build/lme_tile/route.odb``, 4 threads) tried the other
ways to repair a routed database in this version of the tools:

- in the session of the detailed route itself (3,965 s for the route):
  ``repair_timing`` after ``global_route -start_incremental`` stopped with
  ``RSZ-0074 Failed to build tree from global routes for pin
  'g_lane[7].u_lane.extended[1]$_DFF_P_/QN' ... found route to 1 pins,
  expected 2``;
- on the routed database read back: the same RSZ-0074, whether the route's
  parasitics were read before or after ``-start_incremental``;
- read back, resizing only and without the incremental global route:
  ``repair_timing`` crashed (signal 11) in ``GlobalRouter::addDirtyNet``,
  from ``dbInst::swapMaster`` (sizing) and from ``dbITerm::disconnect`` (pin
  swaps).

So no form of the routed-database repair has worked on both levels. The ECO
stays in the chain as before; ``make ... ENGINE_ECO=0`` takes the detailed
route to fill as it is (``flow/lme_engine/no_eco.tcl``), for a sign-off run
of the route without the ECO. The hold that run 36 lost between global route
and extraction (41.5 ps on the code buffer entries' scan inputs) must then
be met before the detailed route; its cause was not found, since run 36's
database is gone.

A detailed route in parts
-------------------------

A route longer than a working session would survive its end if it could go
on from a saved partial route. A probe routed the tile's global route for
three iterations (``-droute_end_iter 2``: 9,833, 1,395 and 1,086
violations) and saved it; a new session read it and routed again. Its first
iteration ended at 1,189 violations in about a minute, which looked like
going on. The engine's detailed route stage was rewritten to run in such
parts (commit d702f42), and a test of the stage's script on the tile ran
its first part (1,086 left, exit status 3), then resumed with the whole
schedule: it stood at 1,189 after each of its first three iterations, 11 to
14 minutes each, where the route in one session had gone from 1,086 to 23 in
its next iteration. So the router read back from a saved route does not
clear its violations, and the stage went back to a single session.

Not run
-------

The detailed route of run 39's global route, the ECO, fill, the final
stage, GDS, views and the engine's sign-off run. Run 27's sign-off figures
stay the engine's latest.
