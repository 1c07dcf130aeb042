Mutants and coverage of the bench
=================================

The release bar for mutants counts each design's own bench alone. For
``lme_engine`` that is the engine's testbench. ``lme_tile`` used to name the
same bench, which tests the tile where it stands inside the engine, and with
the default draw its control mutants stood at 10 of 20 against the bar of 14
(runs ``tile_mut_0`` and ``engine_mut_0``, both ``--only mutants``). The tile
now names its own testbench, ``lme_tile_tb``, and clears the bar in both draws.

Tile with its own bench
-----------------------

The tile's design description names ``lme_tile_tb`` as its bench, with four
runs: ``test=workload`` and ``test=mixed`` with seeds 1 to 3. The bench is
written from the tile interface in the specification and checks ``ps_valid``
and ``ps_data`` in every cycle against its own model of the lanes. It was an
extra bench of the tile's configuration before, which does not count at a
release, and that entry is gone. The SRAM models that the engine's bench
needed are gone from the tile's configuration too, since the tile holds no
SRAM and its bench instantiates none.

The workload run is new. It streams two 4,096 x 4,096 layers as the engine
gives them to a tile: a lead-in while the first chunk's tables are built, then
one group a cycle with tables that are real dot products of random INT8
activations and centroids, a bubble for each table that the engine builds for
the next chunk, a drain at each row block and a drain-only token after each
layer. It takes 68,665 cycles and checks all 2,048 drains (16,384 words). The
tile's power and IR drop take their activity from this run now, instead of
from the engine's workload. On a copy of the RTL whose group sum adds entry 2
twice in place of entry 3, it fails at the first drain::

   BENCH FAIL [workload seed 1 cycle 2160] ps_data is fffc7aea, expected fffc6f99, the drain word of lane 0

The specification's tile section now also states what the bench relies on
and had to take from elsewhere: which four entries a lane's code selects, the
accumulation modulo 2^32, and what a reset drops and leaves unknown.

The design's figure of merit was ``bench_layer_cycles``, which only the
engine's workload prints. It is now ``die_area_um2``, the figure of the tile's
locked goal, still with no claimed value. The layer target stays with the
engine, whose design and locked goal keep ``bench_layer_cycles``.

.. list-table:: ``lme_tile`` mutants, own bench alone, as at a release
   :header-rows: 1

   * - draw
     - before (engine's bench)
     - after (``lme_tile_tb``)
     - runs, after
   * - default
     - 30 of 30, 10 of 20 control
     - 30 of 30, 19 of 20 control
     - ``so_tile_bench``
   * - ``--seed 2``
     - 28 of 30, 15 of 20 control
     - 30 of 30, 20 of 20 control
     - ``so_tile_bench_seed2``

Run ``so_tile_bench`` (``--only lock,design,bench,coverage,mutants``) passed
design, bench, coverage and mutants. Lines and branches are at 100% (48 of 48
and 10 of 10), and the four runs take 0.95 s together on the RTL. The lock
check found no locked copies to compare in the checkout where it ran (N/A), so
the two limits files were compared with the locked copies by hand, and both are
equal. Run ``so_engine_bench`` (``--only design,bench`` on the engine)
passed, with ``bench_layer_cycles`` 35,442 as before, and ``make
ci-tile-signoff`` passed in 79 s.

The one survivor is mutant 109, the lost reset of ``gather_valid_q``.
After a one-cycle reset that meets a valid group, the tile adds one extra
group into the accumulators two edges later. The specification leaves the
accumulators unknown after a reset until a first group loads them, and a
first group presented in the first cycle after the reset overwrites the
extra sum before any drain can take it. No test can see it without a
contract that keeps the accumulators through a reset, which the tile does not
offer, so we list it and leave it.

Not run: the tile's gate simulation with the new bench, its power and IR drop
under the new workload, and a whole sign-off run, since the tile's netlists
and routed database were not built in the checkout where these runs were
made. ``runs/signoff.csv`` still holds the tile's figures of run 20, whose
``bench_layer_cycles`` and ``power_mw`` came from the engine's workload.
``bench_cycles`` of the new workload (68,665) lies within 2% of the recorded
68,690.

Tile survivors with the engine's bench
--------------------------------------

Every survivor changes only what the tile shows outside the window in which
the engine reads its drain words, or on ``ps_valid``, which the engine leaves
open. The engine's partial-sum unit takes the eight drain words of a tile in a
fixed window counted from its own drain issue, so a word that the tile shows
late, longer or on ``ps_valid`` never reaches a port. The interface document
therefore gives a testbench of ``lme_engine`` no way to see them, whatever the
traffic.

.. list-table:: Default draw, control mutants that the engine's bench misses
   :header-rows: 1

   * - mutant
     - change
     - what the tile does differently
   * - 90
     - reset value of ``drain_left_q`` is 4
     - shifts its drain words four times after each reset
   * - 91, 102
     - ``drain_enable`` or ``drain_shift`` stuck at 1
     - keeps shifting after the eighth word, so ``ps_data`` falls to 0
       instead of holding the last lane's word
   * - 93, 96, 105
     - ``drain_left_q`` decrement by 0, its bit 2 stuck at 1, or bit 0 of its
       load stuck at 1
     - the counter never reaches 0, with the same effect as 91
   * - 92, 94
     - ``ps_valid`` stuck at 0 or at 1
     - ``ps_valid`` only
   * - 100
     - lost reset of ``in_drain_q``
     - after a one-cycle reset that meets a drain, loads and shifts the drain
       words once more, outside every capture window
   * - 109
     - lost reset of ``gather_valid_q``
     - after a one-cycle reset that meets a valid group, adds one group into
       the accumulators, which the next layer's first group overwrites before
       any drain

A second draw (``--seed 2``, engine's bench alone) left the same kind of
survivor and nothing else: the lost reset and reset value of ``drain_left_q``,
its bit 1 inverted, ``drain_shift`` stuck at 1, and ``ps_valid`` stuck at 1,
inverted or without reset (28 of 30 and 15 of 20). Every tile mutant that
changes a result, a chunk-start clear or a hold between bubbles was caught in
both draws, mostly by ``test=regs``, ``test=small`` and ``test=early_load``.

So no engine test can raise the tile's figure, and we added none for it. The
tile could meet its bar only with a bench of its own, which it now has
(above). A throwaway configuration had measured that alternative before with
the three mixed runs alone (run ``tile_probe_own``): 30 of 30 and 19 of 20,
with the same survivor.

Engine survivors
----------------

Each engine survivor was judged from the interface document alone: could any
port or register show it, with traffic that the document allows? Where one
can, the bench now has a test that catches it, and where none can, the
survivor is listed below with the reason. The draws are those of runs
``so_mut`` and ``so_mut_seed2`` (``--only mutants``, before) and ``so_final``
and ``so_mut_seed2_after`` (after).

.. list-table:: Default draw, 27 of 30 and 20 of 20 before and after
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 3
     - slot 60's clock-gate enable in ``lme_builder`` without ``entry_valid``
     - No port shows it. The slot also loads when the unreset entry index
       reads 60 with no valid entry, which happens only while the index
       pipeline empties after a reset. A table is written only after all 64
       slots of a group have been loaded again, so the extra load costs
       power and nothing else.
   * - 5
     - lost reset of ``u_tile_7.drain_left_q``
     - No port shows it. After a reset that meets a drain, tile 7 shifts its
       drain words for up to seven more cycles. The partial-sum unit takes
       drain words only in the window that its own drain issue opens, and the
       first drain after a reset comes after a whole chunk of tables has been
       built.
   * - 16
     - ``ce`` of the codebook store stuck at 1
     - No port shows it. The store is also read while idle, and the builder
       uses the read data only in the cycle after one of its own reads, so
       this costs power and nothing else.
   * - 108
     - ``group_issue`` in the sequencer's ``block_done`` stuck at 1
     - Caught by ``test=small``, before and after (below).

.. list-table:: Second draw (``--seed 2``), 28 of 30 and 18 of 20 before, 28 of 30 and 20 of 20 after
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 5
     - bit 3 of the register domain's count of outstanding layers stuck at 0
     - No port shows it. The count would have to reach eight. With the
       result stream stopped, we count at most five layers that the engine
       has taken and not finished: the one whose results wait, two whose
       tables fill both banks, one whose activations are loaded, and one
       whose codebooks are loaded. The next start waits for that layer's
       activations, which wait for the builder.
   * - 18
     - ``count_after_pop[0]`` stuck at 0 in ``ready_if_idle`` of ``lme_code_in``
     - No port shows it. The change turns a count of 1 into 0, and both leave
       room for a beat. The count never reaches 3.
   * - 97
     - the builder's start condition without ``build_ptr_next != take_ptr``
       and ``codebook_ready``
     - Caught by ``test=early_load`` (new test, below).
   * - 101
     - lost reset of the sequencer's ``drain_valid``
     - Caught by ``test=rst_sweep,seed=3`` (new test, below).

The ``group_issue`` mutant in the sequencer's ``block_done`` (mutant 108 of
the default draw) is caught by ``test=small``. Its test stops reading the
first of two 256 x 256 layers after two row blocks, holds back the last code
beat of each row block for eight cycles, and expects the second layer to take
both row blocks and fill its two-beat code buffer, 66 beats, while
``res_ready`` stays low (interface document, Result stream). In run
``so_final``::

   BENCH FAIL [small cycle 27647 reg_cycle 5184] reader stopped after 2 row blocks (32 beats): next layer took 65 code beats, expected 66

One-cycle resets at the drain token
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutant 101 shows only when a compute reset of exactly one cycle meets the
drain-only token. The sequencer then passes a drain to the partial-sum unit,
which has left reset a cycle later. The unit takes whatever the tiles hold as
drain words, and since the token drains a layer's last chunk, it offers them as
result beats of a layer that the reset has cut. The interface document forbids
that (Clocks and resets, Compute reset alone). The reset sweep never met the
token, because its pulses fall in the start handshake or in the table build.

``test=rst_sweep`` now ends with eight more cuts of a 64 x 256 layer. The
host holds back the layer's last code beat until the stream waits for it,
offers it, and holds ``rst_n`` low for exactly one edge, from the edge before
the one that takes the beat to six edges after it. Each cut must be reported
as aborted with its beats all taken, and the model's example case then runs
and is checked against the model's results. At offset -1 the reset reaches
the sequencer at the edge where the token issues. In run
``so_mut_seed2_after``, with mutant 101::

   BENCH FAIL [rst_sweep cycle 44894 reg_cycle 8417] result beat 000297ef_000297ef_000297ef_000297ef with no layer outstanding

A codebook beat as the builder's bank frees
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutant 97 lets the builder start a layer's tables once its first activations
are at hand, without waiting for its codebooks to be complete in the store.
The load port takes a codebook beat only while the builder waits for a bank,
and the store writes the beat's two centroids in the next two cycles in which
the builder does not read it. If the bank frees between the two, the builder
reads the store without a break to the end of its layer, and the second
centroid is still waiting when the next layer's first table begins. The
interface document (Load port) lets the host offer beats at any time, so this
is ordinary traffic, but no run had timed the two beats that closely.

``test=early_load`` now adds four pairs of layers. The first of each pair is
64 x 768, and the host holds back the last code beat of its chunk 0, so that
its builder waits in the last chunk for the bank that chunk 0 holds. The
second is 64 x 256, and the host holds back its last codebook beat. Both
beats are then offered, the code beat from three cycles before the codebook
beat to the same cycle, and both layers' results are checked. At offset -2
the codebook beat is taken two cycles after the code beat and its second
centroid is written only after the first layer's build. In run
``so_mut_seed2_after``, with mutant 97::

   BENCH FAIL [early_load cycle 27687 reg_cycle 5191] layer 6 (64 x 256) row 0: result 132609, expected 128882

Each of the two sweeps meets its hazard at one offset only on this RTL (-1
and -2). We placed the windows after tracing the sequencer's drain issue and
the codebook store's writes in a throwaway copy of the bench, which the
committed bench does not do. A change of a cycle or two in the issue or
reset latency keeps the hazard inside the windows, but a larger one can move
it out without any run failing.

Register map
^^^^^^^^^^^^

An earlier second draw of the engine found mutant 27, which lets the
``LAST_CYCLES`` decode ignore address bit 5, so address 0x38 reads
``LAST_CYCLES``. ``test=regs`` read unmapped addresses only while every
register was still 0, so it could not tell. It now ends with a check of the
register map (interface document, Register port): with ``DONE_COUNT``,
``LAST_CYCLES``, ``LAYER_M``, ``LAYER_K`` and ``STATUS.ERROR`` nonzero, it
writes and reads every address one bit away from a register, 80 in all,
expects 0 from each and then every register unchanged. ``CONTROL``'s aliases
get ``CLEAR`` alone, so that a faulty decode cannot start a layer. On a copy
of the RTL with that decode fault::

   BENCH FAIL [regs cycle 7836 reg_cycle 1469] unmapped address 0x0038, one bit from 0x18, reads 0x00000891

Figures
-------

The reset and codebook tests were measured on the engine alone, with ``-j
4``. Before them, the draws are runs ``so_mut`` and ``so_mut_seed2`` (``--only
mutants``) and the bench is run ``so_bench_before`` (``--only design,bench``).
After them, run ``so_final`` (``--only lock,design,bench,mutants,coverage``)
gives the default draw, the bench and coverage, and run
``so_mut_seed2_after`` the second draw.

.. list-table:: ``lme_engine``, own bench alone
   :header-rows: 1

   * - draw
     - before
     - after
   * - default
     - 27 of 30, 20 of 20 control
     - 27 of 30, 20 of 20 control
   * - ``--seed 2``
     - 28 of 30, 18 of 20 control
     - 28 of 30, 20 of 20 control

Run ``so_final`` passed design, bench, coverage and mutants. Lines and
branches stay at 100% (829 of 829 and 310 of 310). Its lock check was N/A,
since the checkout has no locked copies to compare, and neither limits file
was changed. ``bench_layer_cycles`` stays at 35,442.

The twelve runs now simulate 386,117 cycles instead of 331,557 (16% more).
``test=early_load`` grew from 10,887 to 44,892 cycles and ``test=rst_sweep``
from 42,824 to 63,379, each within its watchdog (60,000 and now 90,000 cycles).
The other runs did not change.

.. list-table:: Time, engine
   :header-rows: 1

   * - measure
     - before
     - after
   * - simulation of the twelve runs (``rtl_simulation_s``)
     - 8.5 s (``so_bench_before``)
     - 9.6 s (``so_bench_97``, ``--only design,bench``); 11.1 s in ``so_final``, beside coverage
   * - bench check, build included
     - 26.6 s (``so_bench_before``)
     - 29.9 s (``so_bench_97``)
   * - mutant check, default draw
     - 410 s (``so_mut``)
     - 469 s (``so_final``, beside bench and coverage)
   * - mutant check, second draw
     - 458 s (``so_mut_seed2``)
     - 410 s (``so_mut_seed2_after``)

The times vary by more than the change between runs on this machine. Three
passes of the twelve runs in a shell loop over the built simulators took 7.5
to 9.5 s before and 8.6 to 9.2 s after.

The same bench built at ROWS = 6 (``make bench-rows6``) passes all twelve
runs in 4.8 s, with ``layer_cycles`` 46,691 as before. ``test=early_load``
takes 46,268 cycles there and ``test=rst_sweep`` 64,099.

Not run: gate simulation of the new tests on the netlists, which were not
built in this checkout, the tile's mutants (the tile names its own bench, and
only the engine's bench changed), and a whole sign-off run.

Register-map change
^^^^^^^^^^^^^^^^^^^

The figures below are from the register-map change, when the tile still
named the engine's bench. Each level was rerun with ``--only
bench,coverage,mutants`` after that change (runs ``engine_final`` and
``tile_final``), the engine's second draw with ``--only mutants --seed 2``.
The twelve runs passed at both levels and took 15.7 s together on the RTL.
The tile's figures with its own bench are in the table of the first section.

.. list-table::
   :header-rows: 1

   * - level and draw
     - benches
     - all, before
     - control, before
     - all, after
     - control, after
   * - ``lme_engine``, default
     - own bench
     - 27 of 30
     - 20 of 20
     - 27 of 30
     - 20 of 20
   * - ``lme_engine``, seed 2
     - own bench
     - 27 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - ``lme_tile``, default
     - engine's bench alone
     - 30 of 30
     - 10 of 20
     - 30 of 30
     - 10 of 20
   * - ``lme_tile``, default
     - engine's bench and ``lme_tile_tb``
     - 30 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20
   * - ``lme_tile``, seed 2
     - engine's bench alone
     - 28 of 30
     - 15 of 20
     - not rerun
     - not rerun

Lines and branches stayed at 100% at both levels with the own bench alone,
so no exclusion is needed.

Not run for that change: gate simulation of the new test on the netlists,
the tile's second draw after the change (the change is in ``test=regs`` of the
engine's bench, which no tile mutant of that draw depends on), and whole
sign-off runs of either level.
