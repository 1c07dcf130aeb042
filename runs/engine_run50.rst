Run 50: the engine's route stage ECO on run 49, fill, GDS, views and sign-off
=============================================================================

Run 50 takes run 49's detailed route (commit 843fe24's layout scripts, 0
router violations, runs/engine_run46.rst) through the route stage's ECO,
fill, GDS, views and a sign-off run at both levels, in the build folder in
which run 49 was made.

The detailed route at its own extraction
----------------------------------------

``eco_extract.tcl`` extracted ``droute.odb`` (63,507 nets) in a session of
its own. Timed on that extraction with the SDC read after the parasitics
(a probe of the ECO's opening, and the ECO's own log):

=====================================  =====================================
setup, SS                              -6.3 ps, ``u_tile_0/lut_data[1089]``
                                       from its output register through a
                                       BUFx3, a BUFx2 and a BUFx3 repeater
                                       (101, 146 and 106 ps); next
                                       ``u_tile_0/lut_data[1133]`` +6.2 ps,
                                       ``code_ready`` +10.2 ps
hold, SS and FF                        -19.3 ps; 324 endpoints under the
                                       5 ps margin
input pins over 320 ps of slew, SS     140 on 46 nets: 64 ``wd_in`` pins of
                                       LUT SRAM 4 on the single TIELO
                                       (513 ps), 76 others up to 389.2 ps
input pins over 300 ps of slew, SS     221 on 115 nets
=====================================  =====================================

Of the 76 other pins, most are broadcast repeaters' inputs 120 to 155 um
from a BUFx16f or BUFx12f repeater whose own output slew is 15 to 26 ps, so
the wire makes the slew; the rest hang on BUFx2 or BUFx3 drivers whose own
output slew is 195 to 316 ps, and 22 on one BUFx24 net with 53 loads.

The ECO with slew and setup repair (commit 772e62b)
---------------------------------------------------

The first try of the stage (the hold ECO alone, commit 3feee36) was stopped
in the second iteration of its detailed route, since it left the slew and
setup misses above in place. ``eco_slew.tcl`` now runs in the ECO's session:
a BUFx8 halfway along each slow wire (on the straight line or an L path
outside the macros), then the hold cells, then larger buffers for weak
drivers of slow nets and for weak repeaters on paths within 20 ps of
setup, and one tie cell for each load of the tie net. ``replace_cell`` and
``repair_tie_fanout`` leave the parasitics in a state in which a later
``insert_buffer`` stops with EST-0104, so they come last. In a probe on
``droute.odb`` the first version kept a 2 um halo round the macros and found
no place for 14 nets whose wires run in the row just above the bottom
tiles; with 0.1 um it placed all.

``make THREADS=8 ENGINE_ROUTE_THREADS=8 engine-gds engine-views`` in a work
tree at commit 772e62b, sharing the build folder (``logs/route.log``):

=====================================  =====================================
slew repair                            73 BUFx8 buffers; 113 pins over
                                       300 ps after them, with the changed
                                       nets estimated
hold cells                             327 (324 in the first pass, 3 in the
                                       second); none held back for setup
setup upsizing                         5 endpoints within 20 ps; 10 weak
                                       repeaters on them
last step                              51 drivers resized, the tie net
                                       split into 64 tie cells; 1 pin over
                                       300 ps (306.4 ps in the probe), none
                                       over 320 ps
after the ECO, before its route        setup +10.2 ps, hold +5.0 ps
legalised and rerouted                 515 cells added, resized or moved;
                                       917 nets lose their wires
=====================================  =====================================

The ECO's detailed route ended in one attempt (no DRT-1231 stop): 7,996
violations after the first iteration, then 1,029, 877, 106, 12, 6, 6 and 0,
with 0 antenna violations (``reports/eco_drc.rpt`` and
``reports/eco_antenna.rpt`` empty), 2,067,564 um of wire and 1,101,017 vias,
in 56 min 24 s on 14 threads (peak 36.9 GB); the whole stage took 65
minutes. Fill, the final stage, GDS and views followed (``make engine-gds
engine-views``, 11 minutes). The final stage's own extraction and timing
(``reports/final.summary``)::

   SS setup WNS -4.8 ps, TNS -4.8 ps, hold WNS -17.0 ps
   FF setup WNS 143.4 ps, TNS 0.0 ps, hold WNS -3.9 ps
   cells 61093, SLVT 687, standard-cell area 10246.2 um2, utilization 6.6%

and 12 pins over the 320 ps slew limit at SS (``reports/final.electrical``).
A probe on ``final.odb`` with ``final.spef`` read why the ECO's figures
before its route (+10.2 ps, +5.0 ps, no pin over 320 ps) did not hold:

- Setup misses on the ``code_ready`` output, from ``compute_rst_n`` through
  the port gate (1,068.7 ps of arrival). The port budgets count from the
  register nearest the mean clock arrival, which is chosen when the SDC is
  read: at the ECO's extraction that was ``u_psum.g_queue[0].data_q[13]``,
  at the final one ``u_psum.fetch_macro[3]``, so the budgets of every port
  moved with the extraction. The hold misses are ``code_data`` ports into
  the code buffer entries' D pins, as in run 44, with the input's minimum
  delay counted from the same register.
- Seven of the 12 slew pins are BUFx2 loads of one BUFx3 net (``_20291_``,
  10 loads, 88 um of extent). One of its loads, ``_36325_``, was a weak
  driver of a slow net, which the last step made a BUFx8; that put the net
  among those routed again, and the repair never timed the net that feeds
  a cell it enlarges. At the final extraction the loads read up to
  420.0 ps. Of the other five pins, the three that the probe read hang on
  drivers that the last step made BUFx8 (``place31287``, ``place31381``,
  ``place33521``), on nets of 126 to 146 um, where the wire, not the
  driver, makes the slew and a buffer halfway was needed instead.

The sign-off run
----------------

The parts of ``make signoff`` ran side by side from the work tree at commit
772e62b, sharing the build folder (``signoff-build`` rebuilt nothing, 4 s):
``make signoff-lme_engine SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` and then
``signoff-checks``, beside ``signoff-lme_tile SIGNOFF_FLAGS=--record
SIGNOFF_CORES=2``, ``signoff-scan``, ``signoff-xcheck`` and ``signoff-flat``
(``FLAT_JOBS=1``). Before the run, the pending rows of lvs and routing were
removed, since the ECO's route had ended clean, and the rows of slack and
electrical were written with the final stage's figures.

The tile passed again on run 46's layout (1,353 s at two cores)::

   SIGNOFF PASS lme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The engine (6,266 s, ``build/signoff/signoff-lme_engine.log``)::

   SIGNOFF FAIL lme_engine (not signed off): 26 passed; failed: ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ================================================
check                  run 50
=====================  ================================================
setup, every mode and  pass: +11.2 ps at SS, +95.6 ps at TT, +141.6 ps
corner                 at FF (func); shift +498.0 ps at SS
hold                   -4.6 ps at FF (2 of 36,540 endpoints, 7.3 ps in
                       all), -2.1 ps at SS and -2.4 ps at TT (1 each):
                       ``code_data[964]`` into
                       ``u_code_in.g_buffer[7].entry_data[196]``; the
                       same in shift (open)
electrical             12 pins over 320 ps at SS (worst ``_36236_/A``
                       420.0 ps), 9 at TT, 8 at FF; no capacitance miss
                       (open)
ir                     1.79% on VDD (12.5 mV), 1.88% on VSS (13.2 mV)
                       at 377.1 mW: the drop passes, and the check failed
                       only because the pending row of the grid as routed
                       before stood with nothing under it
drc, lvs, routing      pass (0 DRC violations, 0 router markers)
clocks                 pass: latency 597.7 ps at SS, skew 76.9 ps, clock
                       slew 37.1 ps, port skew 30.5 ps (per clock below)
power                  377.08 mW at TT (clock 14.42 mW, SRAMs and tiles
                       283.92 mW, leakage 1.53 mW)
every other check      pass (lock, size, design, structure, coverage,
                       bench, equiv, rtl, gatesim, mutants, grid,
                       crossings, placement, macros, parasitics, corners,
                       sdc, constrained, exceptions, levels, goals)
=====================  ================================================

The clocks by clock and corner, from the sign-off's timing tables
(``timing/func/<corner>/sta.tsv``: the mean and the spread of the sink
arrivals) and its clocks items (port registers from the mean, limits
46.9 ps on ``clk`` and 250 ps on ``reg_clk``), in ps:

===========  ======  ============  ====  ==============  ==========
clock        corner  mean arrival  skew  port registers  clock slew
===========  ======  ============  ====  ==============  ==========
``clk``      SS      597.7         76.9  28.7
``clk``      TT      451.0         65.4  29.5            37.1
``clk``      FF      369.5         59.5  30.5
``reg_clk``  SS      144.3         8.4   4.7
``reg_clk``  TT      109.5         6.4   3.5
``reg_clk``  FF      90.1          5.7   3.0
===========  ======  ============  ====  ==============  ==========

The clock slew is the TT figure over both clocks' 11,738 register clock
pins.

Sign-off chose ``u_psum.column_word[393]`` as the port budgets' reference
register (its ``effective.sdc``), a third register after the ECO's and the
final stage's choices, and read setup at +11.2 ps where the final stage
read -4.8 ps on ``code_ready``.

With the ir row removed from signoff/pending, ``signoff run
signoff/lme_engine.toml --only ir -j 4 --out build/signoff/lme_engine_ir``
on the same build (1,630 s) read the same 1.79% and 1.88% and ended
``PASS ir 2 of 2 items passed`` and ``SIGNOFF PARTIAL``. With the pending
list as committed, the engine's whole run would therefore be SIGNOFF OPEN
(open slack and electrical); that whole run was not repeated. The row was
removed in the work tree while the whole run was in its last checks, and
its verdict line still names ir as failed on it.

The project's own parts: the scan shift simulations pass at both levels
with their bad inputs failing (453 s), the four-state check passes (2 s),
and flat timing (``make sta-flat``, 1,119 s) fails. The engine's shift ran
on this run's ``final.v`` with the tile's routed netlist, in Verilator; the
32 chains through the tiles hold 731 flops each and chain 39 holds 169::

   chain 32 on clk: 1646 flops, traced 1646, in phase, 1679 bits compared, 0 wrong: pass
   chain 33 on clk: 1654 flops, traced 1654, in phase, 1671 bits compared, 0 wrong: pass
   chain 34 on clk: 1654 flops, traced 1654, in phase, 1671 bits compared, 0 wrong: pass
   chain 35 on clk: 1653 flops, traced 1653, inverting, 1672 bits compared, 0 wrong: pass
   chain 36 on clk: 1654 flops, traced 1654, in phase, 1671 bits compared, 0 wrong: pass
   chain 37 on clk: 1654 flops, traced 1654, in phase, 1671 bits compared, 0 wrong: pass
   chain 38 on clk: 1654 flops, traced 1654, in phase, 1671 bits compared, 0 wrong: pass
   chain 39 on reg_clk: 169 flops, traced 169, inverting, 3156 bits compared, 0 wrong: pass
   scan flops 35130, on chains 35130, cycles 3324
   SCAN PASS

Flat timing:

==============================  ========  ===========  ==============
check                           flat      tile views   flat - views
==============================  ========  ===========  ==============
SS func setup, whole level      -30.0     +13.6        -43.6
SS func setup, into tiles       -30.0     +21.9        -51.9
SS func setup, inside tiles     +23.2     +23.2 alone  0.0
SS shift setup, whole level     +498.0    +498.0       0.0
FF func hold, whole level       -2.7      -4.5         +1.8
FF func hold, into tiles        +4.2      +9.5         -5.3
FF func hold, inside tiles      +4.6      +3.4 alone   +1.2
FF shift hold, whole level      -2.7      -4.5         +1.8
==============================  ========  ===========  ==============

The gap into the tiles at SS (-51.9 ps; run 44: -49.5 ps) is the one that
the tile's views hide from the top.

The own target checks (``make own-checks``, 604 s) pass at both levels: the
floorplans, pins, SLVT share (687 of 61,093 engine cells, 1.12%), the
routing layers, and the drop's shares (``ir_top`` 1.88% against its 2.0%;
stacked at the tiles' pins 2.48% on VDD and 2.39% on VSS against 3%).

What is next
------------

- A second ECO round on ``route.odb`` with a new extraction: buffers halfway
  along the three slow wires whose drivers the first round enlarged, a
  larger driver for ``_20291_`` (BUFx3, 10 loads), and a delay cell before
  ``u_code_in.g_buffer[7].entry_data[196]``. The first round should look at
  the input net of each cell that it enlarges, and buffer a slow wire over
  100 um even where its driver is weak.
- The port budgets move with each extraction's choice of reference
  register (+10.2, -4.8 and +11.2 ps on the code handshake in three
  sessions of the same layout), so the port paths need that much margin.
- Flat timing into the tiles reads 52 ps worse than the tile's views.
