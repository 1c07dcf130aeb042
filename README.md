# Naritel-LME

Naritel-LME is the lookup-table matrix engine of our LLM inference accelerator: an ASAP7 hard macro,
`lme_engine`, that computes y = W x for one layer at a time at 1,066.7 MHz, with weights held as additive
codebook codes and INT8 activations. It holds eight copies of the hardened tile `lme_tile`, which gathers
and accumulates table entries for eight rows each, and a top with eleven SRAMs that builds the lookup
tables, sequences the layer and adds the partial sums. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and what an integrator needs in
[doc/integration.rst](doc/integration.rst).

![engine layout](runs/engine_route53.png)

The engine after its route stage's ECO in run 53 (runs/runs.csv; `make engine-picture`, scripts/layout_picture.tcl on `final.odb`): the eight tiles in two rows, the SRAM row between them, the supply grid and fill left out. The routed tile is in runs/tile_route.png (run 19).

## Status

The figures below are those of runs 52 (tile) and 53 (engine), which a `make signoff` from a clean checkout
makes at the Makefile's default thread counts: 4 threads to the repair stage, 8 in the global route and 14
in the detailed routes (runs/engine_run53.rst). Both were built and judged at commit c5249d2's stage inputs,
by the parts of `make signoff` one at a time. The tile is signed off: SIGNOFF PASS, 26 passed, on run 52's
layout, whose figures are run 46's. The engine `lme_engine` is not signed off: its whole run ended in SIGNOFF OPEN with 26 checks passed, open on slack and electrical, which signoff/pending lists. Setup misses
by 7.9 ps at SS on one of 36,549 endpoints, the tile port `u_tile_0/lut_data[1132]`, and meets in every
other mode and corner; hold meets in every mode and corner (+1.4 ps at SS, +2.0 ps at FF); 23 pins are over
the 320 ps slew limit at SS (worst `u_tile_2/lut_data[336]` 711.6 ps), 19 at TT and 19 at FF. Both misses
stand in signoff/pending with their figures. DRC and LVS pass, and the static drop is 1.91% on VDD and 1.86% on VSS (limit 2%).
Of the project's own parts, the scan shift simulations and the four-state check pass; flat timing across
both levels (`make sta-flat`) fails, at -60.5 ps of setup at SS into the tiles (-7.9 ps against the tile's
views); and the own target checks pass, the drop's shares among them (the top's grid 1.91% against its 2.0%,
stacked at the tiles' pins 2.48% on VDD and 2.39% on VSS against 3%).

The route stage's ECO gives no slow net's driver to `insert_buffer` as a load, and its driver check stops
the stage on any net with no driver or two (commit c5249d2; `make -f tests/eco/eco.mk eco-test
eco-test-fails`, in CI). On run 53 it passed at its three points, and sign-off's structure (7 of 7), equiv
(6 of 6), gatesim (24 of 24), power (4 of 4) and ir (2 of 2) pass.

The engine's layout is run 53's detailed route (0 violations after 12 iterations, 2 h 20 min on 14
threads) with the route stage's ECO: 315 hold delay cells, 121 buffers halfway along slow wires, 87 larger
drivers and the tie net split. Its detailed route took two attempts: the first stopped in its third
iteration with DRT-1231 on a net that the ECO had not touched, and the second, with that net's wires taken
off too, ended with 0 violations after 8 iterations in 1 h 29 min. The ECO enlarges a buffer whose own
output is slow and puts no buffer on its wire; 11 of the 17 pins that it left over its 300 ps target lie on
such wires into `u_tile_2` and `u_tile_3`, and they are the worst slew pins at sign-off. A second ECO round
on the routed result is the next step for both misses.

Run 50 (runs/engine_run50.rst), on run 49's layout, whose stages before the detailed route ran on 6
threads, met setup (+11.2 ps at SS) and missed hold by 4.6 ps at FF. The defaults do not make that layout:
run 53's global route missed setup by 95.9 ps (`u_tile_3/lut_data[165]`) with an overflow of 1, where run
49's had +3.1 ps and 0.

The RTL was frozen at commit 027767c and changed once since, at commit c384601: the compute ports and the
sequencer's take are gated by the reset synchroniser's output and their unit's own copy together, and the
register interface decides `ABORTED` on the outstanding count after a done of the same cycle. The layout
takes the change by new runs of the flow from synthesis (runs 47 to 53), not as an ECO, so `eco/` holds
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
| tile whole sign-off run, shift mode timing every register | SIGNOFF PASS | SIGNOFF PASS, 26 passed (`--record`; run 46: 28 passed, run 51: 27), shift setup +5,976.7 ps, shift hold +3.4 ps | run 52 (0d8cd0f), its sign-off at 05b792f (runs/engine_run53.rst); run 46, c158a92 |
| tile cells | about 22,000 | 24,063 synthesized, 26,007 routed | run 52, 0d8cd0f (the same as runs 20 and 46) |
| tile setup slack, SS | at least 0 | +23.2 ps (func), +5,976.7 ps (shift, every register timed) | run 52's sign-off, 0d8cd0f (the same as run 46) |
| tile hold slack, FF | at least 0 | +3.4 ps (func and shift) | run 52's sign-off, 0d8cd0f (the same as run 46) |
| tile clock | latency, skew | 182 ps latency, 24.7 ps skew, 17.5 ps slew | run 20, 4b177d9 |
| tile DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | run 46, c158a92 |
| tile power, workload at TT | | 24.42 mW (clock 4.48 mW) with the tile's own workload | run 46, c158a92 |
| tile static IR drop | at most 1.0% | 0.89% (6.26 mV) with the tile's own workload | run 30, a662cd8 |
| tile outline | 1.5:1, 52% start | 97.20 x 64.80 um, 51.9% | run 20, 4b177d9 |
| engine whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 26 passed; open slack (setup only) and electrical, both listed in signoff/pending | run 53, c5249d2 (runs/engine_run53.rst) |
| engine setup slack, every mode and corner | at least 0 | -7.9 ps at SS (1 of 36,549 endpoints: `u_tile_0/lut_data[1132]` from `lut_data[1132]`), +132.1 ps at TT, +172.3 ps at FF (func); shift +496.7 ps at SS | run 53, c5249d2 |
| engine hold slack | at least 0 | +1.4 ps at SS, +5.1 ps at TT, +2.0 ps at FF; the same in shift | run 53, c5249d2 |
| engine electrical | within Liberty and SDC limits | 23 pins over the 320 ps slew limit at SS (worst `u_tile_2/lut_data[336]` 711.6 ps), 19 at TT, 19 at FF; no capacitance miss | run 53, c5249d2 |
| engine static IR drop | at most 2.0% | 1.91% on VDD, 1.86% on VSS at 378 mW | run 53, c5249d2 |
| engine DRC, LVS, routing | clean | DRC pass (3 of 3), LVS pass (7 of 7); the router's checker 0 markers (routing 6 of 6) | run 53, c5249d2 |
| engine clocks, SDC, exceptions, crossings | pass | pass (clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, crossings 5 of 5) | run 53, c5249d2 |
| engine clock, SS | port registers within 46.9 ps of the mean | latency 597.6 ps (clk at SS, mean of its 11,569 sinks), skew 74.0 ps; clocks check 16 of 16 (port skew and clock slew not read out for run 53; run 50's were 30.5 ps and 37.1 ps) | run 53, c5249d2 |
| engine power, workload at TT | | 378.28 mW (its parts not read out for run 53; run 50: 377.08 mW, clock 14.42 mW) | run 53, c5249d2 |
| engine detailed route | 0 violations | 0 violations and 0 antenna violations after 12 iterations, 2 h 20 min on 14 threads, 2,111,352 um of wire | run 53, c5249d2 |
| engine route stage ECO | routes clean | 0 violations after 8 iterations (10,227 after the first) in 1 h 29 min on 14 threads, at the second attempt (the first stopped with DRT-1231 in its third iteration); 587 cells added, resized or moved, 1,052 nets rerouted | run 53, c5249d2 |
| engine route stage ECO, driver check | one driver on every net with a load | pass at its three points on run 53's detailed route (the ECO of 0d8cd0f: 8 nets, 4 without a driver and 4 with two); structure, equiv and gatesim pass at sign-off; small case and its bad input in CI | run 53, c5249d2 (runs/engine_run53.rst) |
| engine global route | no overflow, setup at least +50 ps | overflow 1 (M4); setup -95.9 ps (`u_tile_3/lut_data[165]`), hold -8.8 ps after the route repair | run 53, c5249d2 |
| engine flat timing across the levels | at least 0 | SS func setup -60.5 ps flat into the tiles (-7.9 ps against the tile's views), FF hold +2.3 ps flat (+2.1 ps against the views), func and shift | run 53's `make sta-flat`, c5249d2 |
| own checks of the routed levels | pass | pass at both levels: floorplan, pins, SLVT share, routing layers, and the drop's shares (top 1.91% of 2.0%, stacked 2.48% and 2.39% of 3%) | run 53's `make own-checks`, c5249d2 |
| top cells | about 16,000 | 33,830 synthesized (sign-off's count), 61,180 placed and routed (the final stage's count) | run 53, c5249d2 |
| engine outline | 2:1 | 561.60 x 280.80 um | run 22, 0179999 |
| SLVT share | at most 28% a level | 1.17% tile (run 20); 681 of 61,180 cells, 1.11%, engine (run 53) | runs 20 and 53 |
| scan shift through every chain | pass | pass at both levels, bad inputs fail (923 s) | run 53's `make signoff-scan`, c5249d2 |
| four-state reset check | no unknown control output | pass; its self-test's bad input fails | run 53's `make signoff-xcheck`, c5249d2 |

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
