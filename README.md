# Naritel-LME

Naritel-LME is the lookup-table matrix engine of our LLM inference accelerator: an ASAP7 hard macro,
`lme_engine`, that computes y = W x for one layer at a time at 1,066.7 MHz, with weights held as additive
codebook codes and INT8 activations. It holds eight copies of the hardened tile `lme_tile`, which gathers
and accumulates table entries for eight rows each, and a top with eleven SRAMs that builds the lookup
tables, sequences the layer and adds the partial sums. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and what an integrator needs in
[doc/integration.rst](doc/integration.rst).

![engine layout](runs/engine_route50.png)

The engine after its route stage's ECO in run 50 (runs/runs.csv; scripts/layout_picture.tcl on `final.odb`): the eight tiles in two rows, the SRAM row between them, the supply grid and fill left out. The routed tile is in runs/tile_route.png (run 19).

## Status

The figures below are those of runs 46 (tile) and 50 (engine); run 50 took run 49's detailed route, whose
earlier stages ran on 6 threads. A `make signoff` without settings runs them on the Makefile's defaults
(4 threads to the repair stage, 8 in the global route). The tile built so (run 52) repeats run 46's
final-stage figures, but the defaults make
another engine layout: run 53 (runs/engine_run53.rst) left the global route with setup -95.9 ps at SS
(`u_tile_3/lut_data[165]`) and an overflow of 1, where run 49 had +3.1 ps and 0, and its route stage's ECO
read setup -205.5 ps before its own detailed route, where run 50's read +10.2 ps. That detailed route
was stopped by the end of a session, so no sign-off figure of run 53 is known, and signoff/pending still
holds run 50's. The route stage's ECO takes a slow net's driver as no load of the buffer that it
inserts, and its driver check stops the stage on any net left with no driver or two (commit c5249d2;
`make -f tests/eco/eco.mk eco-test eco-test-fails`, in CI). On run 53's detailed route the ECO of commit
0d8cd0f stopped at that check on the eight nets that a clean `make signoff` of 0d8cd0f had reported
(four slew buffers with undriven inputs and two drivers on their outputs); the ECO of c5249d2 passed it
at all three points.

Both levels were laid out with the repairs of commits c384601 (RTL) and c158a92 (shift SDC) and judged by
a whole `signoff run` each in run 50 (commit 772e62b, runs/engine_run50.rst). The tile `lme_tile` is
signed off: SIGNOFF PASS, 27 passed, on run 46's layout (run 51; run 46 itself: SIGNOFF PASS, 28 passed). The
engine `lme_engine` is not signed off: its whole run ended in SIGNOFF FAIL with 26 checks passed, open
on slack and electrical, and failed on ir only because the pending row of the old grid's drop stood with
nothing under it (removed since; `signoff run --only ir` then passed, 2 of 2, with the same 1.79% and 1.88%). Setup passes in every mode and corner (+11.2 ps at
SS); hold misses by 4.6 ps at FF on one port path (`code_data[964]` into a code buffer entry's D pin, 2 of
36,540 endpoints) and by 2.1 and 2.4 ps at SS and TT; 12 pins are over the 320 ps slew limit at SS (worst
420.0 ps). Both misses stand in signoff/pending with their figures. DRC and LVS pass, and the static drop,
now on the grid of commit 843fe24, is 1.79% on VDD and 1.88% on VSS (limit 2%). Of the project's own
parts, the scan shift simulations and the four-state check pass; flat timing across both levels
(`make sta-flat`) fails, at -30.0 ps of setup at SS into the tiles (+21.9 ps against the tile's views) and
-2.7 ps of hold at FF; and the own target checks pass, the drop's shares among them (the top's grid 1.88%
against its 2.0%, stacked at the tiles' pins 2.48% on VDD and 2.39% on VSS against 3%).

The engine's layout is run 49's detailed route (0 violations) with the route stage's ECO (commit 772e62b):
327 hold delay cells, 73 buffers halfway along slow wires, 51 larger buffers for weak drivers and for weak
repeaters on paths near setup, and one tie cell for each of the 64 loads that synthesis's single tie cell
drove. The ECO read setup +10.2 ps, hold +5.0 ps and no pin over 320 ps before its own detailed route,
which ended with 0 violations in 56 minutes on 14 threads. A probe of the routed result found seven of
the slew pins on the net that feeds a buffer which the ECO had enlarged, and three more on nets whose
drivers it enlarged where the wire, not the driver, is slow. The hold miss is a port path, and the ports' budgets count from a
register that each timing session chooses anew at its own parasitics: the ECO, the final stage and sign-off
each chose another. A second ECO round on the routed result is the next step (runs/engine_run50.rst).

The RTL was frozen at commit 027767c and changed once since, at commit c384601: the compute ports and the
sequencer's take are gated by the reset synchroniser's output and their unit's own copy together, and the
register interface decides `ABORTED` on the outstanding count after a done of the same cycle. The layout
takes the change by a new run of the flow from synthesis (runs 47 to 50), not as an ECO, so `eco/` holds
nothing. The engine's bench checks the first with one-, two- and three-edge resets while each port is open
(in run `rst_compute`), and a unit test of the register interface (`make -f tests/unit/tile.mk unit-reg-if`)
the second; both fail on the RTL before c384601. The shift-mode SDCs of both levels hold the scan flops'
selects at 1 (commit c158a92), so that shift mode times the registers behind the clock gates.

Each figure below names the run and commit that made it; runs/runs.csv lists every run, and the run
records in runs/ hold the figures of earlier runs.

| target | specification | measured | run, commit |
|---|---|---|---|
| layer cycles, 4,096 x 4,096 | at most 36,000 | 35,442 | run 20 (sign-off bench), 4b177d9 |
| layer cycles at ROWS = 6 | at most 48,000 | 46,691 | CI, 9322996 |
| bench runs | all pass | engine 12 of 12 on RTL with the one-edge reset cases in `rst_compute` (CI, 294e8cf); the tile's own bench 4 of 4 on RTL and on its synthesized and final netlists from four starts each (run 30, a662cd8) | CI and run 30 |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels, own bench alone | CI, 9322996; tile with `lme_tile_tb`, run `so_tile_bench` |
| mutants, engine | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20; second draw (`--seed 2`) 28 of 30, 20 of 20 | runs `so_final` and `so_mut_seed2_after`, dcc2fe4 (runs/bench_mutants.rst) |
| mutants, tile | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 with its own bench `lme_tile_tb`; second draw 30 of 30, 20 of 20 | runs `so_tile_bench` and `so_tile_bench_seed2` (runs/bench_mutants.rst) |
| tile whole sign-off run, shift mode timing every register | SIGNOFF PASS | SIGNOFF PASS, 27 passed (`--record`; run 46: 28 passed), shift setup +5,976.7 ps, shift hold +3.4 ps | run 51 (in run 50's sign-off, on run 46's layout), 772e62b; run 46, c158a92 |
| tile cells | about 22,000 | 24,063 synthesized, 26,007 routed | run 46, c158a92 (same as run 20) |
| tile setup slack, SS | at least 0 | +23.2 ps (func), +5,976.7 ps (shift, every register timed) | run 46, c158a92 |
| tile hold slack, FF | at least 0 | +3.4 ps (func and shift) | run 46, c158a92 |
| tile clock | latency, skew | 182 ps latency, 24.7 ps skew, 17.5 ps slew | run 20, 4b177d9 |
| tile DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | run 46, c158a92 |
| tile power, workload at TT | | 24.42 mW (clock 4.48 mW) with the tile's own workload | run 46, c158a92 |
| tile static IR drop | at most 1.0% | 0.89% (6.26 mV) with the tile's own workload | run 30, a662cd8 |
| tile outline | 1.5:1, 52% start | 97.20 x 64.80 um, 51.9% | run 20, 4b177d9 |
| engine whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; open slack (hold only) and electrical; failed ir on its stale pending row, the drop itself passing; with the row removed, `--only ir` passes (2 of 2, same drop) | run 50, 772e62b (runs/engine_run50.rst) |
| engine setup slack, every mode and corner | at least 0 | +11.2 ps at SS, +95.6 ps at TT, +141.6 ps at FF (func); shift +498.0 ps at SS | run 50, 772e62b |
| engine hold slack | at least 0 | -4.6 ps at FF (2 of 36,540 endpoints, 7.3 ps in all), -2.1 ps at SS, -2.4 ps at TT (1 each), all `code_data[964]` into `u_code_in.g_buffer[7].entry_data[196]`; the same in shift | run 50, 772e62b |
| engine electrical | within Liberty and SDC limits | 12 pins over the 320 ps slew limit at SS (worst `_36236_/A` 420.0 ps), 9 at TT, 8 at FF; no capacitance miss | run 50, 772e62b |
| engine static IR drop | at most 2.0% | 1.79% on VDD, 1.88% on VSS at 377 mW | run 50, 772e62b |
| engine DRC, LVS, routing | clean | DRC pass (3 of 3), LVS pass (7 of 7); the router's checker 0 markers (routing 6 of 6) | run 50, 772e62b |
| engine clocks, SDC, exceptions, crossings | pass | pass (clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, crossings 5 of 5) | run 50, 772e62b |
| engine clock, SS | port registers within 46.9 ps of the mean | latency 597.7 ps (clk, SS), skew 76.9 ps, clock slew 37.1 ps at TT, port skew 30.5 ps; clocks check 16 of 16 | run 50, 772e62b |
| engine power, workload at TT | | 377.08 mW (clock 14.42 mW, SRAMs and tiles 283.92 mW, leakage 1.53 mW) | run 50, 772e62b |
| engine detailed route of run 49's global route | 0 violations | 0 violations and 0 antenna violations after 15 iterations, 2 h 02 min on 14 threads, 2,064,123 um of wire | run 49, 843fe24 (runs/engine_run46.rst) |
| engine route stage ECO | routes clean | 0 violations after 8 iterations (7,996 after the first), one attempt, 56 min on 14 threads; 515 cells added, resized or moved, 917 nets rerouted | run 50, 772e62b |
| engine route stage ECO, driver check | one driver on every net with a load | pass at its three points on run 53's detailed route (the ECO of 0d8cd0f: 8 nets, 4 without a driver and 4 with two); small case and its bad input in CI | run 53, c5249d2 (runs/engine_run53.rst) |
| engine global route | no overflow, setup at least +50 ps | 0 overflow; setup +3.1 ps (`code_ready`), hold -7.2 ps after the route repair | run 49, 843fe24 (runs/engine_run46.rst) |
| engine flat timing across the levels | at least 0 | SS func setup -30.0 ps flat into the tiles (+21.9 ps against the tile's views), FF hold -2.7 ps flat (-4.5 ps against the views), func and shift | run 50's `make sta-flat`, 772e62b |
| own checks of the routed levels | pass | pass at both levels: floorplan, pins, SLVT share, routing layers, and the drop's shares (top 1.88% of 2.0%, stacked 2.48% and 2.39% of 3%) | run 50's `make own-checks`, 772e62b |
| top cells | about 16,000 | 33,830 synthesized, 61,093 placed and routed (sign-off's counts) | run 50, 772e62b |
| engine outline | 2:1 | 561.60 x 280.80 um | run 22, 0179999 |
| SLVT share | at most 28% a level | 1.17% tile (run 20); 687 of 61,093 cells, 1.12%, engine (run 50) | runs 20 and 50 |
| scan shift through every chain | pass | pass at both levels, bad inputs fail (453 s) | run 50's `make signoff-scan`, 772e62b |
| four-state reset check | no unknown control output | pass; its self-test's bad input fails | run 50's `make signoff-xcheck`, 772e62b |

The tile holds no SRAM. The engine's timing rests on the fakeram models, which have a single timing
corner, so its figures are estimates. Cell counts against the plan's estimates are in runs/cell_count.rst;
the top is over twice its estimate.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenSTA, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies. The test command, which CI runs
through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks at both levels, the bench at ROWS = 6,
the model's self-test, the engine ECO's slew repair and driver check on a small case and on its bad input
(`make -f tests/eco/eco.mk eco-test eco-test-fails`), the tile's flow through placement with its floorplan and scan checks, the engine's
floorplan check, and `signoff run --early` on both levels. `make all` builds both levels through placement.
`make signoff` rebuilds every level to GDS and its views, runs `signoff` on each level, and then the
project's own scripts: the scan shift simulation (`make scan-sim-tile scan-sim-engine`), the four-state
reset check, flat timing across both levels (`make sta-flat`) and the own target checks (`make
own-checks`). It takes hours; `make signoff SIGNOFF_FLAGS=--record` also writes each level's figures to
runs/signoff.csv. `build/` holds every result and is never committed. The engine's global route stage
(`make engine-global-route`) repairs at the route's own parasitics and routes the changed nets again in
the same session. The engine's detailed route
(`make engine-droute`) is followed in the chain by its ECO of hold, slew and setup (`make engine-eco`, whose result is the
engine's `route.odb` that fill reads), and `make engine-picture` draws the routed engine for runs/. `ENGINE_ECO=0` takes the detailed route to
fill without the ECO. `make handoff` collects both levels' views for chip
integration into `build/handoff/` with a manifest and reads them back (doc/integration.rst).

What is not met stands in signoff/pending, one row an item with its figure and reason; `signoff run` reads it
and still runs and prints each item.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the engine's and the tile's testbenches, make targets and behavioural models of the SRAM macros |
| model/ | the Python reference model |
| tests/ | unit tests, directed cases written by the model, the four-state reset check, the test of the engine ECO's slew repair and driver check |
| constraints/ | SDC for each level by mode, clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks of floorplan, pins, chains and SLVT share |
| designs/, signoff/ | sign-off descriptions and configurations; the limits files are locked |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
