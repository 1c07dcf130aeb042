Flat timing across the tile and the engine
==========================================

Sign-off times the engine against the tile's Liberty views, so it never sees
a path inside a tile with the top's clock, and never sees the tile's own wires
on a path that crosses its edge. ``scripts/sta_flat.tcl`` closes that gap in
OpenSTA. It reads the tile's final netlist and the engine's netlist, links
them flat, reads the engine's SPEF once and the tile's SPEF once for each of
the eight copies (``read_spef -path u_tile_N``), and applies the engine's SDC
of one mode. Each session holds one corner, SS for setup and FF for hold.
``make sta-flat`` (in ``scripts/checks.mk``) runs twelve sessions: flat, the
top against the tile's views, and the tile alone, each at both corners in
both modes, and then sets the figures side by side.

A session fails on a missing or empty input, an error or any warning while a
SPEF is read, a loaded driver left without parasitics, an empty path group,
negative slack, or (flat) a clock arrival between the levels outside its
bound. The one warning let through is the coupling to ``ps_valid``, a tile
output that the top leaves open, so its net has nothing to land on.

Shift mode needs one change to the SDC as read. OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so with ``scan_en`` at 1
on the port every gated register was untimed (the tile alone showed 74
endpoints in shift instead of 5,997). The script therefore holds the 1 on the
SE pins of the scan flops instead of the port.

This run
--------

The engine is not routed yet. The run used the placed engine of the current
scripts, its netlist written from ``build/D2/lme_engine/detail.odb`` into
``build/T/lme_engine_placed.v`` (``write_verilog`` without fill and taps), and
the routed tile of run 19::

   make sta-flat THREADS=2 FLAT_JOBS=3 FLAT_DIR=build/T/flat \
     FLAT_TOP_NETLIST=build/T/lme_engine_placed.v FLAT_TOP_SPEF=none

With ``FLAT_TOP_SPEF=none`` the top has no parasitics, so its nets count pin
loads only, and its clocks are ideal, since it has no tree. Only the tiles'
own trees are propagated, from each tile's ``clk`` pin. Every figure of the
top below is therefore an estimate and much kinder than placement's own
report (+9.5 ps at SS). The annotation check then covers only the nets inside
the tiles. A flat session took about five minutes on two threads, most of it
in reading the eight SPEFs.

====  =====  =====  =============  ========  ==========  =========
mode  check  group                 flat      tile alone  top with
                                                         views
====  =====  =====  =============  ========  ==========  =========
func  setup  SS     whole level    +35.6                 +166.5
func  setup  SS     inside tiles   +35.6     +23.2
func  setup  SS     into tiles     +266.0                +301.3
func  setup  SS     out of tiles   +178.7                +166.5
func  hold   FF     whole level    -16.3                 -16.3
func  hold   FF     inside tiles   +15.2     +3.4
func  hold   FF     into tiles     +45.5                 +47.1
func  hold   FF     out of tiles   +36.4                 +46.4
shift setup  SS     whole level    -2110.2               -2110.2
shift setup  SS     inside tiles   +9098.1   +5963.7
shift hold   FF     whole level    -16.3                 -16.3
shift hold   FF     inside tiles   +15.2     +4.6
shift hold   FF     into tiles     +45.5                 +47.1
shift hold   FF     out of tiles   +36.8                 +46.4
====  =====  =====  =============  ========  ==========  =========

Slack in ps, worst endpoint. Every tile copy gave the same inside figure,
since the placed top clocks them all ideally. The tile alone reproduces its
sign-off figures exactly (+23.2 ps setup at SS, +3.4 ps hold at FF), which
shows that the script reads the tile as sign-off does.

What it shows
-------------

The shift mode's whole-level miss is a constraint fault at the top, in both
the flat and the views sessions::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset_sync.stage_q[0]$_DFF_P_
   Path Group: path delay
                         937.5  937.5   max_delay
                               -3020.0  data arrival time
                               -2110.2  slack (VIOLATED)

The crossing constraints apply in every mode, and their 937.5 ps bound on
``rst_n`` meets the 3,000 ps input delay that shift mode gives every port.
Sign-off will read the same. The bound wants the period of the mode, or shift
mode a smaller input delay on ``rst_n``.

Hold at FF misses by up to 16.3 ps at the top in both modes. These are top
paths before any hold repair, with ideal clocks, and they don't involve the
tiles.

Flat, the paths across the tile edge read up to 35 ps worse for setup into
the tiles and 10 ps worse for hold out of them than against the views. The
tile's own port buffers and wires are now counted on the top's side, where
the view folds them into its arcs. Inside the tiles, flat reads about 12 ps
better than the tile alone for both setup and hold. Its clock arrives at each
tile pin ideally here, so this difference says nothing yet about the routed
top, where the closing notes found hold 4 to 6 ps worse flat.

Seen to fail
------------

Three damaged inputs under ``build/T/damaged/``, each in a session of its own::

   FAIL inputs: build/T/damaged/missing.v is missing or empty
   FAIL spef lme_tile: 19 warnings, first: Warning 1650: build/T/damaged/tile.spef line 377498, net ps_valid_renamed not found.
   FAIL group_out_of_tiles: no setup path

The second is the tile's SPEF with one name in its map changed, the third the
placed engine's netlist with every tile's ``ps_data`` and ``scan_out`` left
open. A script error also ends ``sta`` with status 1, which the session's log
records and ``make sta-flat`` fails on.

Not run
-------

- Nothing on the routed engine: its netlist, SPEF and clock tree don't exist
  yet. The clock-arrival check (each tile's registers within 5% of the period
  of the top's mean, the SRAM clock pins 0 to 50 ps ahead of it) fails as not
  run in every flat session. Its code was exercised once with the placed
  top's clock forced to propagate, which only showed that it runs.
- Whether OpenSTA joins the top's SPEF and each tile's SPEF at the tile pins
  on a crossing net is only known once the top has a SPEF. The annotation
  check will report it.

Run 27: the routed engine
-------------------------

``make sta-flat`` with its defaults (two sessions at a time) on run 27's
final engine (``build/lme_engine/final.v`` and ``final.spef``, extraction
of the routed top) and run 19's routed tile, both rebuilt on this machine.
Every session read all nine SPEFs; the annotation check passed in each (0
loaded drivers without parasitics), with only the ``ps_valid`` coupling
dropped. ``CHECK FAIL sta-flat``, 16 figures::

   corner mode  check  group                flat      alone      views flat-other
   SS    func  setup  whole level        -756.3          -     -437.2     -319.1
   SS    func  setup  inside tiles         23.2       23.2          -        0.0
   SS    func  setup  into tiles         -756.3          -     -437.2     -319.1
   SS    func  setup  out of tiles         16.7          -        8.6        8.1
   SS    shift setup  whole level         455.4          -      455.4        0.0
   SS    shift setup  inside tiles       9085.7     5963.7          -     3122.0
   SS    shift setup  into tiles         4761.8          -     4854.4      -92.6
   SS    shift setup  out of tiles       6426.4          -     6430.2       -3.8
   FF    func  hold   whole level         -47.2          -      -58.7       11.5
   FF    func  hold   inside tiles          4.6        3.4          -        1.2
   FF    func  hold   into tiles          -27.7          -      -28.7        1.0
   FF    func  hold   out of tiles         16.4          -       22.6       -6.2
   FF    shift hold   whole level         -64.1          -      -65.2        1.1
   FF    shift hold   inside tiles          4.6        4.6          -        0.0
   FF    shift hold   into tiles          -36.1          -      -35.2       -0.9
   FF    shift hold   out of tiles         16.4          -       22.6       -6.2

Clock arrival at SS, flat (``flat_SS_func.latency``): the top's 11,719
register and gate pins 127.6 to 875.2 ps (mean 676.1 ps), the tiles' means
between 676.4 and 733.9 ps, and the SRAM clock pins 44.7 ps
ahead of the top's mean (bound 0 to 50 ps, passed). Tile 5's registers are
+57.8 ps from the top's mean, over the bound of 46.9 ps (5% of the period),
so ``clock_tiles`` fails in the functional sessions.

Setup into the tiles reads 319 ps worse flat than against the tile's views.
The worst flat path is the table broadcast into tile 7: ``lut_data[427]``'s
register, an INVx5 and a BUFx12f that drives 161.4 fF to four tile pins,
then the tile's input cell (an HB4xp67) with 1,349.7 ps on its arc and a
148 ps slew at the entry register, -756.3 ps. Against the views the same
pin reads -277.7 ps: the view's setup arc at the pin does not follow the
1 ns slew that the long wire brings. The broadcast nets are the fault at both
readings; the gap means that the tile's views are no safe guide where a
pin's slew is far outside what the tile was built for.

Hold inside the tiles is 1.2 ps better flat than alone in func and the same
in shift; hold into the tiles is about 1 ps either way. The hold misses are
the top's own (code buffer entries and the collector's scan inputs).
