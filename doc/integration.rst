Naritel-LME integration notes
=============================

``lme_engine`` is an ASAP7 hard macro that computes one LLM layer at a time. The accelerator places four of
them, each next to the LPDDR5X interface that feeds its code stream. Inside, eight copies of the hardened tile
``lme_tile`` sit in two rows on either side of a row of eleven SRAM macros. The ports, registers and
handshakes are specified in the Naritel-LME interface, and this page covers what the chip needs in order to
place, supply, clock, reset and test the macro. Figures name the run in the table of runs that measured
them. Where a figure depends on the engine's next routed run, the row says that the release run measures
it.

The engine is not signed off yet (the README's status table). Run 50 is the latest routed engine and is the
one quoted below, but its views are not a release.

Views
-----

``make handoff`` builds both levels' views where needed and copies them into ``build/handoff/`` with a
manifest (``manifest.csv``). The manifest gives each file's size, SHA-256, the run number passed as
``HANDOFF_RUN`` and the stage that wrote it. It then reads every view back, as described under Read-back
below.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``lme_engine.gds``
     - layout, with the tile's layout merged in. The SRAMs are empty cells, since the PDK has no layout
       for them, and the chip's GDS must supply their layouts.
     - GDS stage (KLayout, from ``final.def``)
   * - ``lme_engine.lef``
     - abstract: outline, pins, supply pins and blockages
     - views, SS session
   * - ``lme_engine.v``
     - final netlist, with ``lme_tile`` and the four SRAM types as cells
     - final stage
   * - ``lme_engine.spef``
     - parasitics of the top's nets, extracted with the PDK's rules
     - final stage
   * - ``lme_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models (``write_timing_model``), one corner each, with the scan arcs kept
     - views, one session per corner
   * - ``lme_engine_func.sdc``, ``lme_engine_shift.sdc``
     - constraints of the functional and the scan shift mode, as the views session read them
     - views, SS session for each mode
   * - ``lme_tile.lef``, ``lme_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the tile's abstract and models, needed only to read the engine's netlist with the tile as a black
       box
     - tile views, one session per corner

The corners are the PDK's: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, FF at 0.77 V and 0 C. The
engine's models contain the SRAMs, whose models have a single timing corner. Every engine figure that
rests on timing or power of the SRAMs is therefore an estimate, at all three corners. The tile contains no
SRAM.

Outline and pins
----------------

The macro is 561.60 x 280.80 um (run 22, the same outline in run 53). Signals route inside on M1 to M7, and
the supply grid uses M8 and M9. The chip should treat the whole outline as blocked from M1 to M9, apart
from the M9 supply pins. The abstract's blockages by layer are listed by the release run's read-back.

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - north
     - ``code_data[1023:0]``, ``code_valid``, ``code_ready`` and the scan ports of tiles 0 to 3
       (``scan_in[15:0]``, ``scan_out[15:0]``)
     - M5 and M7
   * - south, west half
     - ``load_valid``, ``load_ready``, ``load_data[127:0]``
     - M5 and M7
   * - south, east half
     - ``res_data[127:0]``, ``res_valid``, ``res_ready``
     - M5 and M7
   * - south, under tiles 4 to 7
     - ``scan_in[31:16]``, ``scan_out[31:16]``
     - M7
   * - west
     - ``scan_en``, ``scan_in[39:32]``, ``scan_out[39:32]``, then ``rst_n``, ``clk``, ``reg_clk``,
       ``reg_rst_n`` at the spine's height, then the register port (``reg_*``)
     - M4 and M6
   * - east
     - none
     -

Each code bit sits directly above the tile pin that it feeds, the north row's tiles on M5 and the south
row's on M7, so that the chip sees 256 code bits over each tile column. Code bit 16(8t + r) + b belongs to
tile t, which is tile column t mod 4. The load and result pins alternate between M5 and M7 across their
half of the south edge. The pin counts by edge and layer are listed by the read-back.

The supply pins are the vertical M9 straps, which run the height of the core in 52 pairs at a 10.8 um pitch.
Each strap is 1.6 um wide, with 1.6 um between the VSS strap and the VDD strap east of it, and the first VSS
strap is centred 4.0 um from the core's west edge (5.08 um from the macro's), as in run 53's LEF view.
Below them an M8 mesh of 0.576 um straps in pairs feeds the M7 straps over the tiles and the M5 straps of the
SRAMs and the top's cells. The chip's grid must connect to every M9 strap.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``clk``
     - 1,066.7 MHz (937.5 ps) functional, 100 MHz in shift
     - every ``code_``, ``load_`` and ``res_`` port
   * - ``reg_clk``
     - 200 MHz (5 ns) functional, 100 MHz in shift
     - every ``reg_`` port. Asynchronous to ``clk`` in both modes.

The two clocks need no phase relation. Start and done cross inside the macro as four-phase handshakes
through two-flop synchronisers, and the layer size is sampled only after the handshake has settled. The
SDC bounds every crossing path to one ``clk`` period and turns off its hold check, and the chip must not add
a clock relation between them.

The port budgets count from the mean clock arrival at the macro's registers, so the chip balances its tree
to the macro's ``clk`` and ``reg_clk`` pins with the insertion delay that the Liberty model gives as the
pin's clock tree path. The port registers must sit within 46.9 ps of the mean (the sign-off bound at the
ports).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - engine
   * - insertion delay at SS
     - 182.1 ps (run 20)
     - ``clk`` 597.6 ps, ``reg_clk`` 144.6 ps (run 53, mean of the sinks)
   * - skew at SS, all registers
     - 24.7 ps (run 20)
     - ``clk`` 74.0 ps, ``reg_clk`` 9.2 ps (run 53)
   * - port registers from the mean, worst corner, at most 46.9 ps (``reg_clk`` 250 ps)
     - 15.8 ps at SS (run 20)
     - ``clk`` 30.5 ps at FF, ``reg_clk`` 4.7 ps at SS (run 50; run 53's sign-off passed this bound, and its
       figure was not read out)
   * - clock slew at TT, at most 60 ps
     - 17.5 ps (run 20)
     - 37.1 ps (run 50; run 53's sign-off passed this bound, and its figure was not read out)

In scan shift (``shift``) both clocks run at 100 MHz with ``scan_en`` held at 1, which opens every clock
gate through its test enable. In functional operation the chip must hold ``scan_en`` at 0, and the
functional SDC sets that case. The shift SDC holds every scan flop's select (SE) at 1 and leaves
``scan_en`` free, because a timer passes no clock edge through a clock gate whose test enable is held at 1
by case analysis. A chip-level shift mode must do the same inside the macro.

Port budgets
------------

The budgets of the functional mode are those of the interface document's section Integration and timing at
the ports. The chip's side of each path must fit the budget, and the macro's side is measured against it.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - macro's setup slack at SS
   * - code stream in (``code_valid``, ``code_data``)
     - input delay 420 ps
     - measured by the release run (hold +2.0 ps at FF into the code buffers, run 53)
   * - code ready out (``code_ready``)
     - output delay 470 ps
     - measured by the release run
   * - load port (``load_*``)
     - 375 ps in and out
     - measured by the release run
   * - result stream (``res_*``)
     - 375 ps in and out
     - measured by the release run
   * - register port (``reg_*``)
     - 2.5 ns in and out, on ``reg_clk``
     - measured by the release run
   * - resets (``rst_n``, ``reg_rst_n``)
     - asynchronous, bounded to one period of their own clock
     - measured by the release run
   * - scan ports
     - 375 ps in ``func``, 3.0 ns in ``shift``
     - measured by the release run

Run 53's sign-off misses setup by 7.9 ps at SS on one path inside the macro, from the top's register
``lut_data[1132]`` into ``u_tile_0``, and meets it on every other path, but it reports the worst path of the
whole level and not a figure for each port group. The read-back's black-box timing gives each group's
slack from the release run's models. The tile's boundary, which is inside the macro and not the chip's
concern, has its own budgets of 550 ps each way. The tile's read-back from its placed views gives each group's
slack there (Hand-off read-back, the tile's figures).

Power
-----

The macro has one supply, VDD, and one ground, VSS. The workload at TT (the sustained 4,096 x 4,096 layer of
the testbench) draws 378.3 mW (run 53), about 540 mA at 0.7 V. Each tile draws 24.42 mW at its own sign-off,
on the workload of its own testbench (run 30). Each SRAM is counted at 5 mW, so the power is an estimate.

The static IR-drop limit of 3% per rail is taken from the macro's M9 pins and is shared out inside the
macro: 1.0% in each tile's own grid and 2.0% in the top's grid. Nothing of the 3% is left for the chip, so
whatever the chip's grid drops on the way to the M9 pins comes out of the chip's own budget.

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - measured
   * - tile grid, each rail
     - 1.0%
     - 0.89% (run 20)
   * - top grid, VDD
     - 2.0%
     - 1.91% (run 53)
   * - top grid, VSS
     - 2.0%
     - 1.86% (run 53)

Reset
-----

Each domain has its own asynchronous active-low reset, and either may be asserted alone. The rules at the
ports are in the interface document's section Clocks and resets, and a power-up sequence that follows them
is:

#. Run both clocks and hold ``rst_n`` low for at least one ``clk`` edge and ``reg_rst_n`` low for at least
   one ``reg_clk`` edge. The outputs of each domain are undefined until two edges of its clock after its
   reset is first sampled low.
#. Release both resets. Counting R0 as the first edge at which a reset is sampled high, the register
   domain runs from R0+2 and the compute domain from R0+3 of its own clock.
#. The first register access may be offered in the first cycle after the reset ends. It waits for
   ``reg_ack`` and completes once. The same holds for a beat offered on a compute port, which waits for
   ready.
#. Read ``STATUS`` until ``COMPUTE_RESET`` is 0. With ``reg_rst_n`` released no later than ``rst_n``, this
   takes at most the fifteen ``reg_clk`` cycles after R0 of ``rst_n`` that the interface document's section
   Compute reset alone gives. A start written before then stays pending and is sent once the flag clears.

After ``rst_n`` alone, the layers in flight are lost, ``STATUS.ABORTED`` tells whether any were, and the host
must not send the rest of an aborted layer. After ``reg_rst_n`` alone, the compute domain finishes what it
has taken, and ``STATUS.ENGINE_ACTIVE`` tells whether anything is still running. The testbench covers each
reset alone in mid-traffic and an access in the first cycle after each reset ends.

Scan
----

Every register is a scan flop, and the chains never mix clocks. The 40 chains pass through the macro as
follows (run 53's final netlist, traced and shifted by ``make scan-sim-engine``; run 50's had the same
chains):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 0 to 31, four through each tile (chain 4t + k in tile t)
     - ``clk``
     - 731
     - ``scan_in[31:0]``, ``scan_out[31:0]``, above or below the tile
   * - 32 to 38, the top's own
     - ``clk``
     - 1,646 (chain 32), 1,653 (chain 35), 1,654 (chains 33, 34 and 36 to 38)
     - ``scan_in[38:32]``, ``scan_out[38:32]``, west edge
   * - 39, the top's register domain
     - ``reg_clk``
     - 169
     - ``scan_in[39]``, ``scan_out[39]``, west edge

There are 35,130 scan flops in all. The scan flops have only an inverted output, so data inverts at every
flop and a chain with an odd length delivers its input inverted. The chip's scan controller shifts with
``scan_en`` at 1 and both clocks at 100 MHz. The longest chains (1,654 flops) need 1,654 shift cycles.

Read-back
---------

``make handoff`` reads every delivered view back before the chip takes it, with a script for each tool:

- ``scripts/readback_abstract.tcl`` (OpenROAD) reads the abstract with the PDK's technology LEF and the
  three Liberty models. It reports the macro's size, its signal pins by edge and layer, its supply pins and
  its blockages. It fails if the macro is missing, is not of class BLOCK, has a pin with no shape or off
  every edge, or has a pin without a port in any model.
- ``scripts/readback_timing.tcl`` (OpenSTA) instantiates the model in a wrapper with every port tied to a
  top-level port, reads the level's own functional constraints from ``constraints/``, and gives the worst
  setup and hold slack of each interface at each corner. It fails if a port is in no interface or an
  interface has no timed path.

Both take the level as a parameter, so they read the tile now and the engine once it is routed again. A
read-back that cannot run fails, and ``make handoff-fails`` shows each one failing on a bad input.

Not run
-------

The engine's hand-off and its read-back have not been run. Every engine figure above comes from the run
named with it or from the specification, and the rows that say so wait for the release run. The delivered
SDC holds the constraints that the views session read, with each port delay referred to the register nearest
the mean clock arrival. It has not been read in a chip-level session. No chip-level IR-drop analysis has been
run.
