Own checks of the targets that sign-off doesn't measure
=======================================================

These checks hold the routed levels to the targets of the specification that
``signoff`` has no bar for. ``make own-checks`` runs them on both levels'
``final.odb``, each script printing one PASS or FAIL line per target with
its figure. The tile was checked on its routed database (run 19). The engine
is not routed yet, so its floorplan, SLVT and layer checks were run by hand
on the placed database of the current scripts (``build/D2/lme_engine/detail.odb``),
and ``make own-checks`` fails on the engine until ``build/lme_engine/final.odb``
exists.

========================  ===================================  ============================
target                    script                               source of the limit
========================  ===================================  ============================
SLVT share, each level    ``check_vt.tcl``                     at most 28% of cells
tile outline, start       ``check_floorplan_lme_tile.tcl``     1.5:1, 52% starting
utilization, pin edge                                          utilization, ports on the
                                                               long edge facing the spine
engine outline, pin       ``check_floorplan_lme_engine.tcl``   2:1, port edges, channels
sides, channels                                                at most 10 um, pin channels
                                                               of 11 um (LUT) and 5 um
routing layers used       ``check_layers.tcl``                 tile M6, top M7 with
                                                               supply on M9
static IR drop by level   ``check_ir_levels.tcl``              1.0% tile, 2.0% top, 3% in
                                                               all at the tiles' pins
clock arrival by level    ``sta_flat.tcl`` (flat sessions)     see ``flat_timing.rst``
========================  ===================================  ============================

The SLVT check now leaves out cells without a signal pin (fill, taps and
decaps). Before that change it counted the routed tile's 92,786 fill and
decap cells too and read 1,151 of 118,793 cells. With it, the routed tile
reads the same 304 of 26,007 as the flow's own summary and sign-off.

``check_layers.tcl`` walks every routed signal wire segment by segment and
every supply shape, so it sees what the router actually did, where the
floorplan checks only read the flow's layer setting. ``check_ir_levels.tcl``
takes each level's drop from its sign-off run. It first checks that the
tile's run judged the current ``final.odb`` (by its hash), and then adds the
top's worst drop at any tile supply pin to the tile's own worst drop, rail by
rail. The top's run must therefore count each tile's power at the tile's pins,
as the specification's power section requires. Sign-off gives a hardened
block its own run's power by default.

Results
-------

Routed tile (``build/lme_tile/final.odb``)::

   PASS start_utilization: 0.519 of the core (target 0.52)
   PASS outline: 97.20 x 64.80 um, aspect 1.500 (target 1.5, long edge horizontal)
   PASS pin_edge: 1391 of 1391 signal pins on the south edge on M3 or M5
   PASS m6_bands: 6 full-width bands, 33.8% of the M6 tracks (target a third)
   PASS slvt_share: 304 of 26007 cells SLVT (1.17%, limit 28%)
   PASS signal_layers_used: 27155 routed signal nets, highest layer M6 (limit M6)
   PASS supply_layers_VDD: highest supply layer M6 (target M6)
   PASS supply_layers_VSS: highest supply layer M6 (target M6)
   PASS ir_tile: 0.89% inside the tile (share 1.0%)

Placed engine (``build/D2/lme_engine/detail.odb``)::

   PASS outline: 503.28 x 251.64 um, aspect 2.000 (target 2)
   PASS pin_sides: 1454 of 1454 signal pins on their edge and layers
   PASS tile_channels: widest channel between tiles 8.21 um (at most 10)
   PASS sram_orientation: 11 SRAMs in R0 or MY with a clear channel in front of each pin edge
   PASS channel_keepouts: 11 of 11 pin channels with soft blockages at both mouths
   PASS slvt_share: 29 of 41046 cells SLVT (0.07%, limit 28%)
   FAIL signal_layers_used: 0 routed signal nets, highest layer none (limit M7)
   PASS supply_layers_VDD: highest supply layer M9 (target M9)
   PASS supply_layers_VSS: highest supply layer M9 (target M9)
   FAIL ir_top: no sign-off report in build/signoff/lme_engine
   FAIL ir_stacked: needs the top's sign-off run

=====================  =============  ==============  ==========
figure                 tile           engine          limit
=====================  =============  ==============  ==========
SLVT share             1.17%          0.07% (placed)  28%
aspect ratio           1.500          2.000           1.5, 2
start utilization      51.9%          not a target    52%
widest tile channel    not a target   8.21 um         10 um
highest signal layer   M6             not routed      M6, M7
highest supply layer   M6             M9              M6, M9
static IR drop         0.89%          not run         1.0%, 2.0%
=====================  =============  ==============  ==========

Seen to fail
------------

Each new or changed check was run once on a damaged copy under
``build/T/damaged/``, made with a few odb calls or a text edit:

- ``tile_layers.odb``: the wire of ``ps_data[3]`` replaced by one M7 segment,
  and an M7 stripe added to VDD;
- ``tile_vt.odb``: every third LVT logic cell swapped to its SLVT twin;
- ``tile_signoff/report.json``: the tile's drop raised to 1.25%;
- ``top_signoff/``: a stand-in top report with 1.6% and a tile pin at
  0.685 V, to reach the stacked sum.

::

   FAIL signal_layers_used: 27155 routed signal nets, highest layer M7 (limit M6), 1 nets above, first ps_data[3]
   FAIL supply_layers_VDD: highest supply layer M7 (target M6)
   FAIL slvt_share: 8871 of 26007 cells SLVT (34.11%, limit 28%)
   FAIL ir_tile: 1.25% inside the tile (share 1.0%)
   FAIL ir_tile: the sign-off run in build/signoff/tile_full judged another build/T/damaged/tile_vt.odb
   FAIL ir_stacked_VDD: 2.14% at the tiles' pins plus 0.89% inside, 3.04% (limit 3.0%)

Every failing script exited with status 1. The floorplan checks are unchanged
and were seen to fail in ``checks_fail_once.rst``. A missing database stops
OpenROAD with ORD-0007 and fails the check, as ``make own-checks`` showed for
the engine.

The routed engine (run 27)
--------------------------

``make own-checks`` on run 27's final engine and its whole sign-off run
(8 min 38 s), ``CHECK FAIL own-checks``. The tile's checks passed as
before. The engine's::

   FAIL macros_legal: 19 macros fixed in the core on the site grid without overlap, 11 wrong: u_load.u_act_sram.u_macro off the site grid at 26.082 97.728, ...
   PASS slvt_share: 672 of 52968 cells SLVT (1.27%, limit 28%)
   PASS signal_layers_used: 55709 routed signal nets, highest layer M7 (limit M7)
   PASS supply_layers_VDD: highest supply layer M9 (target M9)
   PASS supply_layers_VSS: highest supply layer M9 (target M9)
   PASS ir_tile: 0.89% inside the tile (share 1.0%)
   FAIL ir_top: 26.99% in the top's grid (share 2.0%)
   FAIL ir_stacked_VDD: 4.92% at the tiles' pins plus 0.89% inside, 5.82% (limit 3.0%)
   FAIL ir_stacked_VSS: 4.74% at the tiles' pins plus 0.78% inside, 5.52% (limit 3.0%)

The other 13 floorplan checks passed. ``macros_legal`` fails on all eleven
SRAMs: the route stage moved them 12 nm down onto the M4 tracks
(``engine_run27.rst``), which takes them off the 0.27 um row grid. Both
grids hold at multiples of 2.16 um, where the floorplan should put them.
The stacked IR sum now has a real top report: it lists the tiles' supply
pins, and the top's drop at them is 4.92% on VDD and 4.74% on VSS.

Open
----

- The SRAMs' place on both grids and the top's grid (``ir_top``,
  ``ir_stacked``) need a new floorplan and grid, and a rebuild of the engine
  from there.
- The SRAM pin channels are checked as clear to their planned width, not
  measured, so the narrowest channel is not printed.
