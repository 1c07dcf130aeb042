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
and ``u_tile_0/lut_data[1133]`` -33.1 ps) and hold +5.0 ps.

The ECO's detailed route
------------------------

The session that ran the above ended during the ECO's detailed route. The
next ran ``make engine-gds engine-views`` again in the same clone and build
folder, with no stage input changed; the route stage ran again from the
detailed route and repeated the ECO's figures above line for line. Its
detailed route (14 threads) took two attempts:

- The first read 10,215 violations after its first iteration (32 min) and
  1,086 after its second, then stopped in its third with DRT-1231 (a pin
  without an access point) on ``u_psum.old_new[107]``'s SE pin, a net that
  the ECO had not touched. The stage's retry (``ECO_ATTEMPTS``) named that
  net in ``reports/eco_stopped_nets.txt`` and started the stage again.
- The second took that net's wires off as well and routed to 0 violations
  in 8 iterations (10,227, 1,084, 824, 77, 31, 23, 23 and 0) in 1 h 29 min,
  with 0 antenna violations; 2,107,481 um of wire and 1,094,051 vias, peak
  38.4 GB.

The route stage took 2 h 51 min in all (04:26 to 07:17 UTC), fill, the
final stage, GDS and the views 17 min more. The final stage's own report
(``reports/final.summary``)::

   SS setup WNS -9.1 ps, TNS -17.1 ps, hold WNS -13.2 ps
   FF setup WNS 148.8 ps, TNS 0.0 ps, hold WNS 0.2 ps
   cells 61180, SLVT 681, standard-cell area 10267.3 um2, utilization 6.6%

Its SS setup misses are ``res_valid`` (-9.1 ps) and
``u_tile_0/lut_data[1132]`` (-7.9 ps). The setup of -205.5 ps that the ECO
read before its route came from its own estimate of the changed nets; the
final stage and sign-off read the routed wires.

Sign-off of both levels
-----------------------

Run in the clone at commit 05b792f (the same stage inputs as c5249d2), one
part of ``make signoff`` at a time so that the tile's part could run beside
the ECO's route: ``make signoff-lme_tile SIGNOFF_CORES=2
SIGNOFF_FLAGS=--record`` during the route, then ``make signoff-build``,
``make signoff-lme_engine SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` beside
``make signoff-scan signoff-xcheck signoff-flat``, and last ``make
signoff-checks``, which reads the engine's power. These are the commands
that ``make signoff`` runs in turn.

The tile, on run 52's layout: SIGNOFF PASS, 26 passed (not applicable:
lock, frozen, macros, antenna, rebuilt, levels, faults, record), in 2,022 s.

The engine: SIGNOFF OPEN (not signed off), 26 passed, open on slack and
electrical, which signoff/pending lists (not applicable: lock, frozen,
antenna, rebuilt, faults, record), in 8,762 s on 8 cores. DRC (3 of 3), LVS
(7 of 7) and routing (6 of 6) pass; the static drop is 1.91% on VDD and
1.86% on VSS (limit 2%); the workload draws 378.28 mW at TT.

The checks that failed the clean ``make signoff`` of commit 0d8cd0f pass: structure (7 of 7), equiv (6 of 6), gatesim
(24 of 24), power (4 of 4) and ir (2 of 2). Sign-off's slack, at each mode
and corner (ps; worst endpoint):

=====  ======  ================================  ===============================
mode   corner  setup                             hold
=====  ======  ================================  ===============================
func   SS      -7.9 (``u_tile_0/lut_data[1132]``  +1.4 (``table_data[238]``)
               from ``lut_data[1132]``; 1 of
               36,549 endpoints)
func   TT      +132.1 (``tile_code[897]`` SI     +5.1
               from ``scan_in[37]``)
func   FF      +172.3                            +2.0 (``u_code_in.g_buffer[4]``
                                                 ``.entry_data[214]`` from
                                                 ``code_data[598]``)
shift  SS      +496.7                            +1.4
shift  TT      +629.7                            +5.1
shift  FF      +704.3                            +2.0
=====  ======  ================================  ===============================

Electrical: 23 pins over the 320 ps slew limit at SS, 19 at TT and 19 at
FF, no capacitance miss. The worst are ``u_tile_2/lut_data[336]`` (711.6
ps) and ``wire48783/A`` (699.6 ps), the input of the repeater that drives
it; then ``wire48990/A`` (588.7 ps), seven BUFx2 loads of the BUFx3 net
``_20291_`` (``_36369_/A`` and others, 364 to 431 ps), under the target at
the ECO's extraction, as in run 50, tile ports and ``place*``
repeaters. The ECO's slew repair enlarges a buffer whose own output is slow
(over half its target) and puts no buffer on that buffer's wire; on
``place28089`` and ``place28895``, each driving one long wire to a
repeater, the larger buffer (BUFx8) left the wire over the target, and the
ECO's last report already held them (``u_tile_2/lut_data[211]`` 1,044 ps,
``u_tile_2/lut_data[336]`` 787 ps). Both misses stand in signoff/pending
with these figures.

The project's own parts: the scan shift simulations pass at both
levels with their bad inputs failing (``signoff-scan``, 923 s), and so does
the four-state check (``signoff-xcheck``); the own target checks pass
(``signoff-checks``, run again once the engine's sign-off had written its
report: the first try, during that run, failed for want of it), the drop's
shares among them (top 1.91% of 2.0%, stacked 2.48% and 2.39% of 3%); flat
timing (``signoff-flat``) fails, below.

What is open
------------

- Setup misses by 7.9 ps at SS on one tile port, and 23 pins break the slew
  limit at SS; both are in signoff/pending. A second ECO round on the
  routed database, with a buffer on each slow wire whose driver was already
  enlarged, is the next step for both.
- Flat timing across the levels (``make sta-flat``) fails at SS: -60.5 ps flat into the
  tiles, -7.9 ps against the tile's views; hold passes flat (+2.3 ps at FF).
- The Makefile's default thread counts make run 53's layout, not run 49's;
  run 50's figures no longer come from a clean checkout.
