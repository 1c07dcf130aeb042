Engine: run 27, the first detailed route, GDS and whole sign-off run
=====================================================================

Run 27 takes run 26's global route (``global_route.odb`` of commit 9ebc244's
scripts, 0 overflow) through detailed routing on 14 threads, fill, the final
netlist and extraction, the GDS and the views, and then through a whole
``signoff run signoff/lme_engine.toml -j 8``. The scripts are commit
664aa15's for the route stage and this record's commit for the rest.

The SRAM pins and the first detailed route
------------------------------------------

The stage as it was (``flow/detail_route.tcl``, shared with the tile)
stopped in its first iteration, at 60% after 10 min 44 s, with DRT-0255 on
three nets of the codebook SRAM's pins (``store_rdata[45]``,
``u_load.codebook_data[45]`` and ``store_rdata[6]``): the maze search found
no way from the pin to the edge of its route box. Its log had DRT-0419 ("no
routing tracks pass through the center of Term") for SRAM pins up to the
message limit. A probe of the database found why: the floorplan puts every
SRAM on the row grid (0.27 um), the kit's pins sit 0.060 um plus a multiple
of 0.144 um above the macro's edge, and the M4 tracks start at 0.012 um with
a pitch of 0.048 um, so every SRAM's signal pins lay 12 nm off the tracks.
The tile's pins (M3 and M5) and the ports were on their tracks.

The engine now has its own route script (``flow/lme_engine/detail_route.tcl``)
that moves each SRAM by the least distance that puts its pins on the M4
tracks (12 nm down for all eleven) before routing. The move is inside the
1.08 um halo, smaller than a global route cell, and the grid's M4-to-M5
vias stay inside the SRAMs' 96 nm supply bars. The floorplan should place
them there itself; that is a change for the next floorplan.

With it the router gave no DRT-0419 and went through its iterations in
1 h 21 min (peak 31.4 GB)::

    violations   34,974  6,487  4,663  490  105  48  17  9  9  0

and ``check_antennas`` found no violation. 2,284,450 um of wire (M2 405,902,
M3 513,567, M4 566,299, M5 421,721, M6 278,523, M7 98,436; nothing on M8
and M9), 1,057,817 vias.

.. image:: engine_route.png

The routed engine (``make engine-picture``, ``scripts/layout_picture.tcl``,
supply grid and fill left out). The tiles are the two rows of four, the
SRAM row runs between them.

Routed timing
-------------

The final stage's extraction (OpenRCX with the kit's rules) and its report
(``final.summary``)::

    SS setup WNS -437.2 ps, TNS -10911.6 ps, hold WNS -41.5 ps
    FF setup WNS -178.3 ps, TNS -309.2 ps, hold WNS -57.3 ps
    cells 52968, SLVT 672, standard-cell area 8824.4 um2

(The summary's utilization of 5.7% counts the tiles' area as free core; it
is no figure of the standard-cell rows.) The worst setup endpoints are the
table broadcast into tile 7 (``lut_data[127]`` -437.2 ps, ``[431]``
-291.2 ps, ``[427]`` -277.7 ps) and the code buffers' entries
(``g_buffer[0].entry_data[187]`` -285.8 ps); the worst hold endpoints at FF
are code buffer entries (``g_buffer[1].entry_data[101]`` -57.3 ps) and the
partial-sum collector's scan inputs (``collected[1045]/SI`` -46.7 ps). The
electrical report lists slew misses up to 1,355 ps against 320 ps, on
placement buffers of the broadcast (``place21972`` drives the
``lut_data[127]`` net), input buffers and hold buffers. This is run 26's
state at global route (-441.2 ps, hold -51.2 ps): the detailed route kept
its detours.

The timing ECO
--------------

``flow/lme_engine/eco.tcl`` (``make engine-eco``) repairs the routed design
and routes it again. Probes of it on run 26's global route first used the
router's incremental mode, as the stock flow does, and both stopped in it
with GRT-0183 (heap underflow in 3D maze routing): once during hold repair,
on a net that the setup repair had made, and once at the end, on the port
net ``code_data[581]`` (an M7 port in the part-row of route cells at the top
edge), also with the clock nets' non-default rules taken off. The stage now
runs a whole new global route for the touched nets' guides and gives every
other net its own guides back. A probe of that version on run 26's global
route ran through: setup -441.2 ps to -121.6 ps before rerouting, hold
-51.2 ps to -16.0 ps with 585 buffers, 2,234 nets touched, and the new
route without overflow.

On run 27's routed database the global route's estimate from the stored
guides missed routes to pins (EST-0026), read -289.8 ps where extraction
reads -437.2 ps, and stopped the repair with RSZ-0074 (a route to 2 of a
net's 3 pins). The stage now repairs at the extraction, with the
placement's estimate on the nets that it changes. That run:

- before repair, at extraction: setup -437.2 ps (TNS -10,911.6 ps), hold
  -57.3 ps, as the final stage reads;
- ``repair_design``: 1,390 slew misses, 139 buffers in 699 nets, 749 cells
  resized; setup then -291.2 ps;
- setup repair: -80.2 ps (TNS -1,151.5 ps, 32 endpoints), the worst now
  ``g_buffer[5].read_slot``;
- hold repair: -71.0 ps to -43.8 ps (TNS -327.7 ps) with 28 buffers, and no
  further;
- 1,972 cells added, resized or moved, 3,791 nets touched; the new global
  route without overflow; 1,031,870 guides of the 53,090 untouched nets put
  back.

Its detailed route kept the untouched nets' wires, and counted 868,014
violations at 20% of its first iteration (36.4 GB after 6 min 52 s). It was
stopped there, and the engine went to fill and GDS from the route stage
without the ECO. The ECO now takes every net's wires off before its
detailed route, which makes it a whole detailed route (about 1 h 20 min
here); that version has not been run. The ECO is not in the chain to GDS
until it has.

GDS, views and sign-off
-----------------------

``make engine-gds engine-views`` wrote the GDS (the tile's layout merged,
the SRAMs as empty cells) and the views, each corner's Liberty in a session
of its own. The whole ``signoff run signoff/lme_engine.toml -j 8`` on them
took 1 h 40 min (04:50 to 06:30) and ended::

   SIGNOFF FAIL lme_engine (not signed off): 21 passed; failed: rtl, structure, crossings, ir, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, coverage, bench (16 of 16), equiv (6 of 6),
gatesim (24 of 24), placement, mutants (engine 90% of all, 100% of control),
lvs (7 of 7), power (369.9 mW on the workload at TT, the tiles counted at
their own 24.31 mW each), parasitics, corners, constrained, exceptions,
sdc, grid, macros (23 of 23), routing (6 of 6, 0 router violations),
levels (the tile's whole run on this GDS and RTL) and goals (35,442 layer
cycles). What failed:

- structure: 20 unread inputs not listed (``reg_addr[1:0]`` and
  ``reg_wdata[31:14]``, which the interface leaves unused);
- crossings: 176 crossings from ``start_m`` and ``start_k`` with no entry,
  and the qualified entry naming ``u_reg_if.shadow_m_reg`` and
  ``shadow_k_reg`` matched nothing: the final netlist names those registers
  after the nets they drive. With both mended in the configuration (commit
  e0e869a), ``signoff run --only structure,crossings`` passed both (7 of 7,
  5 of 5); the whole run has not been repeated;
- rtl: 710 of 11,662 registers' next states and the eight tiles'
  ``lut_drain`` inputs differ from the RTL in the proof, with 82 registers
  of the RTL (``u_psum.walk_index`` and others) and 72 of the netlist
  (``tile_drain`` and others) without a partner. The points file splits
  the 710 into 30 registers that differ (``u_builder.half_high[1]`` and
  ``half_low[1]``, the partial sums' word walk, ``tile_drain``) and 680
  left unmatched (``u_psum.column_word`` 512, ``old_new`` 128,
  ``u_builder.pair`` 34 and others); ``walk_index`` does not appear in the
  synthesized netlist at all. equiv and gatesim pass on the same netlist.
  Not analysed further;
- slack: setup -437.2 ps at SS (154 of 36,490 endpoints), -277.4 ps at TT,
  -178.3 ps at FF, all on the broadcast into tile 7; ``scan_out[38]``
  -37.0 ps on its output budget; hold -47.6 ps at SS, -52.5 ps at TT and
  -56.4 ps at FF (455 endpoints) in both modes, from the ``code_data`` ports
  into the code buffers' entries. Shift setup passes (+455.4 ps);
- electrical: 1,805 pins over the slew limit at SS (worst 1.355 ns at
  ``place21972/A`` against 0.32 ns) and 40 over the capacitance limit
  (123.3 fF against 92.16 fF);
- clocks: port registers up to 135.5 ps from the mean at SS (264 of 2,626
  over the 46.9 ps bound, worst ``u_builder.act_next[18]``), and a clock
  slew of 214.7 ps at TT on 33 code read-slot clock pins (bound 60 ps);
- drc: 362 M6.W.2 (M6 over 640 nm tall) and 15,370 V6.S.1-2-3 (V6 under
  45 nm apart) in the 331 of 1,653 windows that the deck ran on. A probe of
  the database at the first marker (304.00, 72.75 um) found only an M5 VDD
  strap (303.91 to 304.03 um) crossing a 1 um M8 VDD strap (71.82 to
  72.82 um): the core grid's M5-to-M8 connection, which has no
  ``-cut_pitch`` and no landing limit;
- ir: static drop 19.5% on VDD and 27.0% on VSS against 2%, worst inside
  the codebook SRAM (``u_load.u_cb_sram``, 67.7, 140.9 um);
- record: runs/signoff.csv has no row for the engine; a whole run with
  ``--record`` writes it.

Each of the last seven stands in signoff/pending with its figure. Then, on
the same build: ``make scan-sim-engine`` passed all 40 chains of the routed
netlist (``scan_shift.rst``), ``make sta-flat`` failed with the figures of
``flat_timing.rst`` (SS setup -756.3 ps flat, FF hold -47.2 ps and
-64.1 ps), and ``make own-checks`` failed on the SRAMs' place off the site
grid and on the top's IR drop (``own_checks.rst``).

Next
----

- Floorplan and grid, then a rebuild of the engine from there: the SRAMs at
  multiples of 2.16 um in y, where both the row grid and the M4 tracks hold;
  the core grid's M5-to-M8 stacks with a cut pitch and landings under
  640 nm; a grid that feeds the SRAMs with a drop inside the 2% budget.
- The table broadcast and the other long nets need buffering that global
  route cannot undo; the ECO at extraction reached -80.2 ps, and its whole
  detailed route is the next run of it.
- The ungated tree's branches under the port registers, the code read
  slots' clock slew, and ``scan_out[38]``'s chain end at the west edge.
- The rtl proof's unmatched registers.
