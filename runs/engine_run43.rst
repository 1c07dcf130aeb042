Run 43: M3 held back 0.3 in the engine's global route, and why the ECO's route blew up
======================================================================================

This session rebuilt the engine's global route with M3 held back 0.3 in
place of 0.4 (commit 6aa8dac), found why the ECO's detailed route blew up,
and fixed two of the project's own checks that failed in run 41 for reasons
of their own. The engine was not routed in detail this session. Its global
route ended at 15:47 and a detailed route takes about 1 h 30 min, which the
session's time did not leave room for. The figures below are the tools'
own lines from the logs named.

The global route (run 43)
-------------------------

``make THREADS=8 ENGINE_ROUTE_THREADS=8 engine-global-route`` from run 37's
repair database (``logs/global_route.log``) repeated the probe of the last
session exactly (runs/engine_run40.rst):

====================================  ==============  ==============
                                      run 37 (M3 0.4)  run 43 (M3 0.3)
====================================  ==============  ==============
first route: runtime                   31 min          30 min 20 s
first route: setup / hold (ps)         +26.0 / -15.5   +18.3 / -15.3
repair: resized / hold buffers         \-              258 / 401
cells added or resized                 2,848           3,020
incremental route: overflow            139             14
after it: setup / hold (ps)            -84.9 / +4.2    +28.3 / +5.1
after it: TNS (ps)                     -135.0          0
slew pins over 320 ps at SS            not recorded    20
====================================  ==============  ==============

The 14 overflow lie on M3 (8), M6 (4), M5 and M7 (one each), at most one
track over in a gcell edge, so the stage's check (at most 200) passed::

   M3             2941592        604950           20.57%             0 /  1 /  8
   M6             2722503        833944           30.63%             1 /  0 /  4
   Total         15714679       3674081           23.38%             2 /  2 / 14

The 20 slew misses after the repair are up to 25.8 ps over (``place32345/A``
345.8 ps), with four table broadcast pins of tiles 0, 2 and 6 among them
(``u_tile_0/lut_data[721]`` 333.7 ps). Setup is +28.3 ps, short of the
+50 ps that the closure plan asks for before a detailed route, but with no
endpoint under zero. Run 41 lost 106 ps from this stage to sign-off on the
broadcast pins that the 139 overflow had detoured. The detailed route of
this database comes next.

Hold margin at the global route
-------------------------------

Between the global route and extraction, run 41's hold slack at FF fell by
2 to 18 ps on most endpoint classes, and by 26 ps on one code buffer entry.
The route estimates more capacitance on the clock nets than extraction
gives, and paths that cross from the register tree to the main tree's gated
branches move the most. Run 41's 126 misses at FF, by class (worst first):

==================================================  =====  ===========
endpoint <- start point                             count  worst (ps)
==================================================  =====  ===========
code buffer entry SI <- ``u_psum.store_carried``       1     -22.2
``u_psum.collected`` SI <- ``table_data``              2     -12.1
``u_psum.g_queue`` data SI <- ``u_psum.old_new``        6     -11.5
partial-sum SRAM ``wd_in`` <- ``store_plain``/``store_carried``  30     -10.2
code buffer entry D <- ``code_data`` port               51      -4.7
other                                                   36     -9.9
==================================================  =====  ===========

A probe on run 37's global route counted the endpoints under a hold margin
at the route's estimate: 1,455 under 10 ps, 3,415 under 15, 7,518 under 20
and 10,842 under 25. Hold repair to 15 ps added 3,318 cells, more than the
whole repair round at 5 ps (3,020 cells with the slew buffers). Since the
route repair's own 3,020 cells were what took run 37 to 139 overflow, the
margin stays at 5 ps and the ECO takes the misses after extraction.

The ECO's detailed route
------------------------

Runs 36 and 41's ECOs on the engine counted 741,411 and 2,546,065
violations in their detailed route's first iteration, while the same kind of
ECO on the tile routed clean. Three probes on run 41's detailed route
(``droute.odb``), on 6 threads each:

=============================================  ==========================
probe                                          first iteration
=============================================  ==========================
no edit: incremental global route, then the    0 at 10%, 41 at 20%
detailed route                                 (stopped there)
ECO as committed, but only scan inputs and     0 at 10%, 2,545,917 at 30%
only HB1 cells (133 cells, 266 nets)
the same ECO, reading the SPEF written by the  0 at 10%, 66 at 20%,
previous probe instead of extracting           273 at 30%, 845 at its end
                                               (46 min)
=============================================  ==========================

The count hardly depended on the edit (2,546,065 for 413 cells, 2,545,917
for 133), and it went away when the parasitics were extracted in another
session. So the extraction (``extract_parasitics``) in the ECO's own session
leaves the routed design in a state that the detailed router reads
differently. The tile probe that routed clean had extracted only after its
detailed route. The route stage now runs ``eco_extract.tcl`` in a session of
its own, which writes ``reports/eco_route_SS.spef`` and ``_FF.spef``, and
``eco.tcl`` reads them (and stops if either is missing). The exact change
that the extraction makes to the database was not looked into. The third
probe ended its first iteration with 845 violations (run 41's whole
detailed route: 21,436) and was at 816 at 20% of its second when the
session ended, so whether it converges is not yet known.

The project's own checks
------------------------

The scan shift test failed on the seven top ``clk`` chains in run 41
because the clock tree stage moves each chain's tail flop beside its port
and the test still expected the stitched lengths (runs/scan_shift.rst). With
the moves read from the clock tree log, run 41's routed netlist passes all
40 chains, and the test still fails on each bad input tried.

The four-state check's self-test deleted a reset line that had left the
RTL with the timing fixes (the result FIFO's fill count), so it made no bad
input. It now deletes the output register's valid reset; the check then
fails with ``res_valid is x`` (1,059 unknown values), as it should.

The top's static drop
---------------------

The ir check's files of run 41 (``ir/VDD.voltage.csv`` and
``VDD.current.csv``) were read for the first time. The worst cells lie in
the top's logic rows in two strips, y = 190 to 210 um, between the SRAM row
(top edge at 183.4 um) and the north tiles (210.6 um), and y = 60 to 80 um
above the south tiles (70.2 um), at x = 200 to 360 um. Around the worst cell
(``place28634``, 309.6, 205.5 um, 0.6575 V), in a 40 x 40 um window, the
current climbs from the M2 rails through M2-to-M5 stacks at the M5 straps
(up to 0.22 mA a stack), along the 0.12 um M5 straps (up to 1.36 mA), and
up to M8 through only eight M5-to-M8 stacks (up to 1.49 mA each, through
vias of 11.8 and 8.2 ohm a cut in the check's table). The check gives the
branch currents but no voltage on the grid's own nodes, so the share of each
element in the 42.5 mV was not computed. The next grid should join M5 to M8
at more points in those strips (more M8 pairs there, or M6 landings between
the pairs) and be judged with the grid's own IR stage before placement.

Not done
--------

The engine's detailed route, fill, GDS and a sign-off run of this global
route; the ECO with its separate extraction through the whole route stage;
the top grid's change.
