Scan shift through every chain
==============================

The flow swaps every flop for an SDFH scan flop and stitches the chains by
placement. The tile has 4 chains of 731 flops. The engine has 40: chains 0 to
31 pass straight through the top to the tiles (four a tile, in index order),
chains 32 to 38 hold the top's own ``clk`` flops and chain 39 its ``reg_clk``
flops. SDFH has only QN, so the data inverts at every flop and a chain's
parity is that of its length.

``make scan-sim-tile`` and ``make scan-sim-engine`` (``tests/scan/scan.mk``)
check the netlists in three steps:

#. Yosys writes the cells' models from the kit's Liberty (``read_liberty``).
   The ICG is a statetable that Yosys can't model, so its model is the
   hand-written one in ``tests/unit``.
#. OpenROAD reads the netlist, traces each ``scan_out`` back to its
   ``scan_in`` through flops, buffers and inverters, and holds each chain to
   the length and clock in the stitch logs. It writes a chain table with
   each chain's stitched length, traced length and parity, and it counts the
   scan flops that are on no chain.
#. The testbench holds ``scan_en`` at 1, runs ``clk`` and ``reg_clk`` at
   100 MHz (``reg_clk`` offset by 3.3 ns), toggles every functional input at
   random, and shifts a pseudo-random stream with its own seed into every
   chain. Each chain's ``scan_out`` must show every bit of that stream,
   inverted for odd parity, exactly its stitched length of cycles later. A
   run lasts twice the longest chain plus 16 cycles.

Verilator starts every flop at random (``--x-initial unique``), so each
chain is flushed for its own length before the comparison starts. Icarus starts
every flop at X, and there ``scan_out`` must also stay X for exactly the
chain's length. A missing file, a stitch log line that doesn't parse, a tool
error or a chain table that can't be read ends the run with ``SCAN FAIL``.

Results
-------

The tile is ``build/lme_tile/final.v``. The engine's routed netlist was not
there yet, so the engine ran on netlists written with ``write_verilog`` from
two of its placed and stitched databases (``detail.odb``, no clock tree), with
the routed tile netlist for the eight tiles. Both passed with the same chains.
The table gives the first, whose top has 41,046 cells (the second has 40,893).

.. list-table::
   :header-rows: 1

   * - level
     - simulator
     - cells
     - chains
     - scan flops
     - cycles
     - build
     - shift
     - result
   * - ``lme_tile``
     - Verilator
     - 26,007
     - 4
     - 2,924
     - 1,478
     - 89 s
     - 0.02 s
     - pass
   * - ``lme_tile``
     - Icarus
     - 26,007
     - 4
     - 2,924
     - 1,478
     - 5 s
     - 90 s
     - pass
   * - ``lme_engine`` (placed)
     - Verilator
     - 249,102
     - 40
     - 35,100
     - 3,314
     - 622 s
     - 0.25 s
     - pass

A few lines of the runs, the first from the tile in Icarus and the rest from
the engine::

   chain 0 on clk: 731 flops, traced 731, inverting, X for 731 cycles, 748 bits compared, 0 wrong: pass
   chain 31 on clk: 731 flops, traced 731, inverting, 2584 bits compared, 0 wrong: pass
   chain 32 on clk: 1648 flops, traced 1648, in phase, 1667 bits compared, 0 wrong: pass
   chain 38 on clk: 1649 flops, traced 1649, inverting, 1666 bits compared, 0 wrong: pass
   chain 39 on reg_clk: 169 flops, traced 169, inverting, 3146 bits compared, 0 wrong: pass
   scan flops 35100, on chains 35100, cycles 3314
   SCAN PASS

The engine's Verilator build took 2.9 GB on two threads, almost all of it in
converting the netlist (363 s) and compiling the C++ (241 s).

Failing case
------------

``make scan-sim-fails`` copies the tile netlist and moves one SI pin. The SI
of ``drain_left_q[0]``, which came from the QN of ``drain_left_q[1]``, is put
on the net that feeds the SI of ``drain_left_q[1]``. Chain 2 is then one flop
shorter and ``drain_left_q[1]`` is on no chain. Both the trace and the shift
find it, in both simulators::

   chain 2 on clk: 731 flops stitched, 730 traced, in phase, broken: 730 flops traced, 731 stitched
   chain 2 on clk: 731 flops, traced 730, in phase, 748 bits compared, 380 wrong from cycle 731: FAIL
   chain 2 on clk: 731 flops, traced 730, in phase, X for 730 cycles, 748 bits compared, 380 wrong from cycle 731: FAIL
   scan flops 2924, on chains 2923, cycles 1478
   SCAN FAIL

The other three chains pass, and the testbench exits with status 1. The
target passes only when exactly this chain fails. A stitch log that is missing
and one with a garbled chain line were also tried, and each ended in
``SCAN FAIL`` at the trace.

The routed engine (run 27)
--------------------------

``make scan-sim-engine`` on run 27's final netlist (``build/lme_engine/final.v``)
with the routed tile's netlist, in Verilator: all 40 chains of the engine
pass. The 32 chains through the tiles hold 731 flops each
(2,584 bits compared), the seven top chains on ``clk`` 1,648 or 1,649 flops
(1,666 or 1,667 bits), and chain 39 on ``reg_clk`` 169 flops (3,146 bits)::

   scan flops 35100, on chains 35100, cycles 3314
   SCAN PASS

Chain tail moves (run 41)
-------------------------

Since run 29 the clock tree stage moves the flop nearest each top
``scan_out`` port to the end of that port's chain (``chain_tails.tcl``), and
logs each move in ``cts.log``. The trace still held every chain to the
stitch log's length, so on run 41's routed netlist all seven top ``clk``
chains failed. All seven moved flops had been stitched on chain 32, which
came out six flops shorter, while chains 33 to 38 came out one longer::

   chain 32 on clk: 1652 flops stitched, 1646 traced, ...
   chain 38 on clk: 1653 flops stitched, 1654 traced, ... broken
   chain 38 on clk: ... 856 wrong from cycle 1655: FAIL

The trace now reads the move lines from the clock tree log (an unparsed
line, or a count that disagrees with the logged total, ends in
``TRACE FAIL``), finds each moved flop's original chain in the stitch
checkpoint (``stitch.odb``), and expects the stitched length adjusted by the
moves. It also checks that each chain ends with the logged flop after the
logged old last flop. On run 41's netlists all 40 chains pass (three seeds,
35,130 flops on chains). Each of these bad inputs still fails: a flop
skipped on chain 38 (856 bits wrong from cycle 1,655), chain 38 one flop
short in the stitch log, its move line removed (chains 32 and 38 fail), a
wrong old last flop named, a garbled move line, and no stitch checkpoint.
The tile targets pass as before.

Note that the moved tails can stretch a chain's last hop. On chain 38 the
old last flop now feeds a scan input about 500 um away. The simulation has
no delays, so that hop is left to sign-off's shift mode. The comment in
``chain_tails.tcl`` says that lengths change by one at most, which run 41
shows is not so for the chain that gives up the flops.

Not run
-------

Icarus was not run on the engine, since at the tile's
rate it would take about half an hour (an estimate). The simulation has no
delays, so shift timing is left to sign-off's shift mode, and capture is not
simulated.
