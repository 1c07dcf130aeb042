Runs 52 and 53: both levels rebuilt at the Makefile's default thread counts
===========================================================================

A `make signoff` of commit 0d8cd0f from a clean checkout failed sign-off's
structure, equivalence, gate-level, power and IR checks of the engine on
four slew buffers of the route stage's ECO: their inputs undriven, their
output nets with two drivers. Commit c5249d2 changes the ECO's slew repair
so that no driver is given to ``insert_buffer`` as a load, and adds a check
that stops the stage on any net with no driver or two (``eco_check.tcl``).
Runs 52 and 53 rebuild both levels in a clone of the repository, in a build
folder of their own, with the Makefile's default thread counts (THREADS=4,
ENGINE_ROUTE_THREADS=8, ENGINE_DETAIL_THREADS=14), which a `make signoff`
without settings uses. Runs 46 and 49, whose layouts the sign-off of run 50
judged, ran their stages before the detailed route on 8 and 6 threads.

What was run: ``make tile-gds tile-views`` and ``make
build/lme_engine/synth.v`` side by side at commit 0d8cd0f, then ``make
engine-droute`` and ``make engine-gds engine-views`` at commit c5249d2
(which changes no stage before the route stage's ECO).

The ECO test on a small case
----------------------------

``make -f tests/eco/eco.mk eco-test eco-test-fails`` (in ``make ci``): an
INVx2 350 um from eight BUFx2 loads (``tests/cases/eco_slew_case.v``), its
own output 330.1 ps at SS and its loads 1,167 to 1,175 ps, with the repair's
target at 100 ps. The repair of commit 0d8cd0f makes the netlist of the
failed sign-off, and the driver check stops it::

   eco:   n: 1 loads and no driver
   eco:   ecoslew_net_01: 2 drivers (u_drv/Y, ecoslew_01/Y)

The repair of commit c5249d2 inserts one BUFx8 that drives the eight loads,
with the inverter as its only driver, and the check passes::

   eco: slew over 100.0 ps at SS before repair: 8 input pins on 1 nets, 1 of the nets' drivers, 0 ports
   eco:   driver over the target: u_drv/Y on n (not a load of any inserted buffer)
   eco: driver check (after the slew repair): each of 11 signal nets with loads has one driver

The check's own bad input (a buffer inserted with the driver among its
loads) stops the session (``eco-test-fails``), and with the check's error
turned into a message that target fails.

Run 52: the tile
----------------

The tile at THREADS=4 repeated run 46's figures at its final stage (about
50 minutes from synthesis to views)::

   SS setup WNS 23.2 ps, TNS 0.0 ps, hold WNS 17.5 ps
   FF setup WNS 200.6 ps, TNS 0.0 ps, hold WNS 2.3 ps
   cells 26007, SLVT 304, standard-cell area 3377.1 um2, utilization 56.7%

Its sign-off was not run.

Run 53: the engine
------------------

Synthesis gave 33,849 cells, as for runs 47 to 49, and the repair stage the
same worst slacks as run 49 (setup -45.5 ps at SS, hold +4.5 ps). From the
global route on, the layout is another than run 49's:

==========================================  ==============  ==============
                                            run 49          run 53
==========================================  ==============  ==============
first route: time                           24 min          not timed (the
                                                            whole stage 80
                                                            min)
first route: setup / hold (ps)              -2.0 / -15.5    -23.5 / -9.2
route repair: buffers / hold buffers        2,131 / 593     2,193 / 595
incremental route: overflow                 0               1 (M4)
after it: setup / hold (ps)                 +3.1 / -7.2     -95.9 / -8.8
==========================================  ==============  ==============

Run 53's 2,193 buffers are 2,183 from the slew and capacitance repair and
10 from the setup repair. Two endpoints miss setup after the incremental route:
``u_tile_3/lut_data[165]`` (-95.9 ps) and ``u_tile_3/lut_data[211]``
(-42.3 ps); the next is ``code_ready`` at +3.5 ps. The route's electrical
report (``reports/global_route_electrical.txt``) lists 125 pins over the
320 ps slew limit at SS, three of them output pins: ``place28137/Y``,
``place28089/Y`` and the QN pin of the flop ``u_psum.collected[1272]``. A
flop is not on the repair's list of buffers to enlarge, so the repair of
commit 0d8cd0f, given such a pin over its 300 ps target at the detailed
route's extraction, lists it as a load of its own net. This is the route
estimate, not the extraction that the ECO reads (below).

The detailed route
------------------

``make engine-droute`` (14 threads) ended with 0 violations after 12
iterations (35,977 after the first, then 10,665, 8,952, 984, 248, 140, 63,
54, 18, 15, 3 and 0), 2,111,352 um of wire and 1,084,684 vias, in 2 h 20 min
(peak 32.2 GB).

The route stage's ECO on it, both versions
------------------------------------------

``make engine-gds engine-views`` at commit c5249d2 started the route
stage: ``eco_extract.tcl`` extracted the detailed route, and ``eco.tcl``
read it (``logs/route.log``). Beside it, a probe ran ``eco.tcl`` up to its
slew buffers with the ``eco_slew.tcl`` of commit 0d8cd0f, on the same
detailed route and extraction, in a folder of its own. Both sessions chose
the same port budget registers (``u_psum.g_queue[1].data_q[5]`` on clk,
``reg_rdata[16]`` on reg_clk) and found 178 nets with pins over 300 ps at SS.

=====================================  =====================================
at the extraction, before the ECO      setup -278.7 ps at SS, TNS -1,202.0
                                       ps; hold -20.8 ps
slew over 300 ps at SS                 326 input pins on 178 nets; 17 of
                                       the nets' drivers are over too: 14
                                       repeaters (``place*``, ``_35930_``,
                                       two hold buffers) and the QN pins of
                                       ``u_psum.collected[1272]`` and
                                       ``[1279]``
slew repair                            121 BUFx8 buffers, 55 drivers to
                                       resize, the tie net to split; one
                                       net (``net864``) with no free place
=====================================  =====================================

The old repair stops at the driver check after its slew buffers, on eight
nets: the four drivers that are no BUF on the resize list (the two flops'
QN pins and the hold buffers ``hold50278`` and ``hold50412``) each moved
onto their buffer's output net. The buffer names are those of the failed
sign-off::

   eco:   _03703_: 1 loads and no driver
   eco:   _11778_: 1 loads and no driver
   eco:   net50270: 1 loads and no driver
   eco:   net50404: 1 loads and no driver
   eco:   ecoslew_net_2450632: 2 drivers (u_psum.collected\[1272\]$_DFF_P_/QN, ecoslew_2450640/Y)
   eco:   ecoslew_net_2850636: 2 drivers (u_psum.collected\[1279\]$_DFF_P_/QN, ecoslew_2850644/Y)
   eco:   ecoslew_net_8250690: 2 drivers (hold50278/Y, ecoslew_8250698/Y)
   eco:   ecoslew_net_10250710: 2 drivers (hold50412/Y, ecoslew_10250718/Y)
   Error: eco_old.tcl, 112 eco: driver check (after the slew buffers): 8 of 63679 signal nets have no driver for their loads or more than one driver

So run 53 is the layout of the failed sign-off, up to the ECO. The repair
of commit c5249d2 passes the check at each of its three points::

   eco: driver check (detailed route, before the ECO): each of 63558 signal nets with loads has one driver
   eco: driver check (after the slew buffers): each of 63679 signal nets with loads has one driver
   eco: driver check (after the hold cells, larger buffers and tie cells): each of 64057 signal nets with loads has one driver

and goes on: 315 hold delay cells in two passes, 87 drivers resized (55 for
slew, 32 weak repeaters on 17 endpoints within 20 ps of setup), the tie net
split; 17 pins over 300 ps of slew or their capacitance after the last
step; 587 cells added, resized or moved and 1,051 nets routed again. Before
its detailed route the ECO read setup -205.5 ps at SS
(``u_tile_3/lut_data[165]``; then ``[211]`` -191.1 ps, ``[411]`` -60.4 ps
and ``u_tile_0/lut_data[1133]`` -33.1 ps) and hold +5.0 ps. The ECO's
detailed route was running when the session ended, and was stopped with it.

What is open
------------

- The ECO's detailed route on run 53, fill, GDS, views and the sign-off of
  both levels, so no sign-off figure of run 53 is known. Its setup before
  the ECO's route, -205.5 ps at SS on four tile ports, is far from run 50's
  (+10.2 ps at the same point), and the slack row of signoff/pending still
  holds run 50's figures.
- The engine's layout of record is run 50's; a `make signoff` without
  settings makes run 53's.
