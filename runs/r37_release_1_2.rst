=====================================================================
r36 to r38: release 1.2 from a clean checkout of 2c0d3c3
=====================================================================

Release 1.2 keeps the RTL, the outline, the floorplan and the placement of
releases 1.0 and 1.1, and changes the clock trees, the constraints and the
ECO stage:

* a clock-path transition limit of 100 ps on ``core_clk`` and ``fab_clk``
  (one tenth of the compute period) in the flow SDC and so in both sign-off
  modes, measured on the final layout by ``make clock_pins`` and the own check
  ``check_clock_transition``;
* the tree of the specification's plan (Clock tree): ICGx4 gates, BUFx24
  above the leaves, a root buffer beside each clock pin, upper buffers moved
  to the middle of their driver and sinks, branch buffers under wide gated
  branches, copies of long upper buffers, and twice the spacing on M4 to M7
  for every net above the leaves;
* an ECO stage that reroutes only the nets that its repair changed, holding
  every other wire as fixed, with the own check ``check_eco``.

Commit 2c0d3c3 is the release candidate. Its ``views/`` hold the views of run
r35 (``make views`` on r33's build with the ECO of aa6871d, run r33's record).

- r36: on r35's build folder, in r33's clone, ``make gds`` at aa6871d (every
  stage before it unchanged, so only the GDS ran), then, with the clone at
  2c0d3c3, ``signoff run signoff/gnf_engine.toml -j 4`` with an output folder
  of its own, and ``scripts/own_checks.py``. Not a release run: it checked
  the layout of r35 while r37 ran.
- DRC draws: ``signoff run signoff/gnf_engine.toml --only drc --seed N -j 4``
  for N = 1 to 4, each with its own output folder, on r35's build.
- r37: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 2c0d3c3,
  next to the locked limits, with an empty build folder, at 8 threads,
  uninterrupted and with nothing started by hand. 20,942 s.
- r38: after r37 had ended, ``signoff run signoff/gnf_engine.toml --release
  -j 8`` with a folder of its own for the output, on r37's build in the same
  clone. 1,786 s.

Verdicts
========

r36: every group of the sign-off command passed but the record, which
compared the figures with release 1.1's in ``runs/signoff.csv``, as a run
without ``--record`` does, and failed on three of 17: cell area 11,188 um2
(recorded 10,911, within 218), power 43.73 mW (42.63, within 0.853) and wire
length 672,808 um (654,516, within 13,100). The own checks passed, 9 of 9.
Its lines, ``signoff run -j 4`` beside r37:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  crossings    6 of 6 items passed, 251 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 572 s
   PASS  parasitics   3 of 3 items passed, 668 s
   PASS  electrical   13 of 13 items passed, 668 s
   PASS  slack        42 of 42 items passed, 670 s
   PASS  corners      11 of 11 items passed, 670 s
   PASS  coverage     3 of 3 items passed, 820 s
   PASS  rtl          7 of 7 items passed, 987 s
   PASS  bench        12 of 12 items passed, 990 s
   PASS  macros       15 of 15 items passed, 1046 s
   PASS  power        4 of 4 items passed, 1273 s
   PASS  constrained  19 of 19 items passed, 1502 s
   PASS  exceptions   3 of 3 items passed, 1502 s
   PASS  clocks       16 of 16 items passed, 1502 s
   PASS  sdc          21 of 21 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1861 s
   PASS  routing      6 of 6 items passed, 1909 s
   PASS  gatesim      16 of 16 items passed, 2668 s
   PASS  drc          3 of 3 items passed, 2835 s
   PASS  mutants      2 of 2 items passed, 3176 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL gnf_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

r37: **SIGNOFF PASS**, 29 groups passed, and all nine own checks passed:
``check_floorplan``, ``check_slots``, ``check_slots_place``, ``check_slvt``,
``check_xprop``, ``check_scan``, ``check_views``, ``check_clock_transition``
and ``check_eco``. The rebuild check compared all seven committed views (the
abstract and the six models) with r37's own and found them equal. The record
group only writes with ``--record``: it wrote 15 figures to
``runs/signoff.csv``; against release 1.1's file, cell area, hold slack,
power, setup slack and wire length changed (committed with this record). The
lines of r37:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  crossings    6 of 6 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 365 s
   PASS  bench        12 of 12 items passed, 467 s
   PASS  parasitics   3 of 3 items passed, 470 s
   PASS  electrical   13 of 13 items passed, 470 s
   PASS  slack        42 of 42 items passed, 473 s
   PASS  corners      11 of 11 items passed, 473 s
   PASS  routing      6 of 6 items passed, 1062 s
   PASS  power        4 of 4 items passed, 1112 s
   PASS  macros       15 of 15 items passed, 1364 s
   PASS  exceptions   3 of 3 items passed, 1399 s
   PASS  constrained  19 of 19 items passed, 1399 s
   PASS  clocks       16 of 16 items passed, 1399 s
   PASS  sdc          21 of 21 items passed, 1399 s
   PASS  rtl          7 of 7 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1596 s
   PASS  ir           2 of 2 items passed, 1661 s
   PASS  gatesim      16 of 16 items passed, 1725 s
   PASS  mutants      2 of 2 items passed, 1877 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnf_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

r38: **SIGNOFF PASS** under the release bars (``release`` is true in its
report), 30 groups passed, no group not run. The record group compared its
figures with ``runs/signoff.csv`` as r37 wrote it and found all 17 within
their bounds. The lines of r38:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  crossings    6 of 6 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  bench        12 of 12 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 381 s
   PASS  coverage     3 of 3 items passed, 447 s
   PASS  parasitics   3 of 3 items passed, 500 s
   PASS  electrical   13 of 13 items passed, 500 s
   PASS  slack        42 of 42 items passed, 506 s
   PASS  corners      11 of 11 items passed, 506 s
   PASS  macros       15 of 15 items passed, 974 s
   PASS  routing      6 of 6 items passed, 1062 s
   PASS  rtl          7 of 7 items passed, 1184 s
   PASS  power        4 of 4 items passed, 1510 s
   PASS  exceptions   3 of 3 items passed, 1517 s
   PASS  constrained  19 of 19 items passed, 1517 s
   PASS  clocks       16 of 16 items passed, 1518 s
   PASS  sdc          21 of 21 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 1546 s
   PASS  gatesim      16 of 16 items passed, 1623 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  mutants      2 of 2 items passed, 1770 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gnf_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Stages of r37
=============

r36's sign-off run (4 threads), then its own checks beside the four DRC
draws (4 threads each, one after another), ran beside r37 for its first 115
minutes, through synthesis, placement, the tree, global route and the first
detailed-route iterations.
A CI rehearsal (``env -u HOME bash .ci/run`` in a clean clone of 2c0d3c3,
passed in 29 minutes) ran beside its detailed route at the lowest priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 195
     - 76,217 cells, 11,352 flip-flops
   * - cell count, floorplan, scan swap, slices, grid
     - 89
     -
   * - global and detailed placement, stitching
     - 879
     -
   * - clock tree and repair
     - 370
     - database equal to r33's
   * - global route and repair
     - 1,452
     -
   * - detailed route
     - 9,408
     - markers 44,772, 9,125, 7,142, 380, 71, 20, 6, 6, then 0 after iteration 8
   * - ECO, two rounds
     - 3,349
     - round 1: 7 nets rerouted, SS setup +12.1 to +22.0 ps, FF hold +5.6 to +6.2 ps; round 2: passed on unchanged
   * - GDS, final reports, tree report, congestion map, clock pins
     - 950
     - every clock-tree pin within 100 ps
   * - views
     - 1,622
     - the three corners' routed figures read side by side at 4 threads each
   * - sign-off command and own checks
     - 2,615
     - SIGNOFF PASS; own checks 9 of 9
   * - whole run
     - 20,942
     -

Equal builds
============

- Every database and netlist of r37 from synthesis to the end of the ECO
  (``1_synth.v``, the floorplan, placement, stitch, tree, global-route,
  detailed-route and ECO databases, ``final.odb``, ``final.def`` and
  ``final.v``) is byte for byte equal to r33's and, from the ECO on, r35's,
  which ran in another clone: the flow repeats exactly at 8 threads.
- r37's GDS and that of r35's build, which r36 and the DRC draws read, have
  the same size and differ only in the date fields of the library's and the
  158 structures' begin records (954 bytes, read record by record).
- The final timing reports, the clock-pin tables, the slew map and the routed
  picture of r37 equal r35's byte for byte. ``runs/routed.png`` and
  ``runs/clock_slew_TT.png`` are r37's. The placed picture that ``make image``
  drew in r37's clone equals ``runs/placed.png``, first committed from r19:
  the placement has not changed since release 1.0.
- The seven views that r37 built are byte for byte equal to the ones
  committed in ``views/`` (r35's), so the rebuild check passed with no
  difference, and each of the 94 figures of r37's sign-off report equals
  r36's but the RTL simulation's time.

Figures beside release 1.1
==========================

The sign-off command's figures of r37 (each equal to r36's; of its 94 figures only the RTL simulation's time differs), in ``func`` but
where named. They rest on the typical-only fakeram7 views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r37)
     - Release 1.1 (r24)
   * - setup WNS ``func`` SS / TT / FF
     - +22.0 / +221.2 / +280.5 ps
     - +21.2 / +198.2 / +257.4 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +217.9 / +424.4 / +521.3 ps
     - +237.5 / +438.7 / +542.5 ps
   * - hold WNS SS / TT / FF (both modes)
     - +24.1 / +12.3 / +6.2 ps
     - +11.0 / +12.4 / +6.1 ps
   * - hold buffers
     - 2,053
     - 1,874
   * - register clock-pin slew at TT (limit 60 ps, target 57 ps)
     - 50.2 ps
     - 59.9 ps
   * - worst clock-tree pin SS / TT / FF (limit 100 ps)
     - 94.6 / 93.0 / 95.7 ps
     - 121.3 / 111.6 / 107.8 ps
   * - mean ``core_clk`` insertion SS / TT / FF
     - 330.0 / 258.3 / 217.3 ps
     - 344.5 / 256.2 / 207.1 ps
   * - skew, port skew (SS)
     - 90.1, 31.1 ps (port skew limit 49.9 ps)
     - 93.3, 42.7 ps
   * - power on the workload (SS)
     - 43.7 mW, of it 32.0 mW the fixed SRAM figures and 4.08 mW the clock network
     - 42.6 mW, of it 32.0 mW the fixed SRAM figures; the clock network's share was not read
   * - IR drop (VDD, VSS)
     - 1.87% (11.8 mV), 1.77% (11.1 mV)
     - 1.87% (11.8 mV), 1.77% (11.1 mV)
   * - worst signal slew, capacitance (SS)
     - 290.5 ps (limit 320), 15.9 fF (limit 23.04)
     - 269.3 ps
   * - router markers, DRC, LVS
     - 0; clean on the sampled windows (below); clean
     - 0; clean on 165 of 276 windows; clean
   * - utilization, SLVT share
     - 62.4%; 6.82% (5,467 of 80,141 cells)
     - 61.3%; 6.87% (5,448 of 79,273 cells)
   * - cells after synthesis / routed
     - 76,217 / 80,141
     - 76,217 / 79,273
   * - wire length, vias
     - 672,808 um; 950,119
     - 654,516 um; 904,661
   * - interval, latency
     - 350, 379 cycles
     - 350, 379 cycles
   * - coverage, mutants
     - lines 99.6%, branches 99.3%; all 96.7%, control 95.0%
     - the same

Setup at SS and hold at SS and FF end above release 1.1's. Hold at TT is
0.1 ps below release 1.1's (+12.3 against +12.4 ps), on a path from the
edge finder's rows into the edge gather's adjacency registers, and it was so
before the ECO too: the ECO repairs at SS and FF only. Setup in
``shift`` at SS is 19.6 ps below release 1.1's, on a path from
``core_rst_n``, with 217.9 ps to spare. The new tree takes 179 hold buffers
more than release 1.1's (2,053 against 1,874): the issue's bar on the count
is not met, and the attempts are in the records of runs r27 to r35. The
clock network's power was not read for release 1.1, so the two trees'
power can only be compared through the totals: 1.1 mW more in release 1.2,
with the same fixed SRAM figures.

Clock-tree pins
===============

``make clock_pins`` of r37 gives the slew of every pin of both clock trees in
``func`` and ``shift`` at SS, TT and FF (the table of ``func`` is committed as ``runs/r37_clock_pins.tsv``, one line
a pin, sorted by kind and by slew at TT; ``shift`` reads the same worst pins). The
worst pin of each kind in ``func``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst pin at TT
   * - tree buffer input
     - 1,663
     - 94.6
     - 93.0
     - 95.7
     - ``clkbuf_1_0_0_u_sorter.result_clk_part41``
   * - clock gate (ICGx4) clock pin
     - 101
     - 26.7
     - 23.3
     - 23.1
     - ``u_node_file.g_group[0].u_h_gate.u_icg``
   * - SRAM clock pin
     - 6
     - 31.6
     - 24.4
     - 20.9
     - ``u_weight_fetch.u_weight1.u_macro``
   * - register clock pin
     - 11,352
     - 60.5
     - 50.2
     - 45.8
     - ``u_weight_fetch.g_macro[0].word_q[55]``
   * - the builder's dummy loads
     - 177
     - 44.1
     - 41.7
     - 42.3
     - ``clkload7``

Every pin of both trees is inside the 100 ps limit at every corner in both
modes, with 4.3 ps to spare at the worst (FF), and ``check_clock_transition``
passed on the six tables (13,299 pins in each mode). The register clock pins
meet the 57 ps target at TT with 6.8 ps to spare. The 80 ps target at SS is
missed on eight buffer inputs: four under the sorter's result gate
(``clkbuf_1_0_0_u_sorter.result_clk``, two of its copies and
``clkbuf_1_1_0_u_sorter.result_clk``), two under node file gates
(``clkbuf_3_0_0_u_node_file.g_group[1].g_node[3].s_clock`` and
``clkbuf_3_2_0_u_node_file.g_group[0].g_node[0].s_clock``) and two branch
buffers (``clock_branch_73`` and ``clock_branch_75``). Six of them sit on
two nets driven by the BUFx24 beside a clock gate (read on r35's final
database, which r37 rebuilt): the four sorter buffers on
``clknet_0_u_sorter.result_clk`` (eight sinks over 81.6 x 30.8 um) and the two
branch buffers on ``clknet_0_u_node_builder.g_node[2].node_clk`` (nine sinks
over 35.7 x 42.1 um). A buffer fed by a clock gate is not copied (the
specification, Clock tree), so such a net keeps the span of the gate's sinks.

.. image:: clock_slew_TT.png
   :alt: register clock-pin slew at TT over the die, run r37

Register clock pins at TT (``scripts/clock_slew_image.py``): grey under
40 ps, blue to 50, orange to 57, red to 60 ps; black rings are clock gates.

ECO
===

Round 1 read r37's routed database with its own extraction (``eco_1.txt``
in the build's reports). Setup at SS was +12.1 ps, inside the repair's 20 ps
margin, on three endpoints of the edge gather and the node file, and hold at
FF +5.6 ps, inside its 6 ps margin. The repair added one hold buffer and
resized two cells, and the stage rerouted their seven nets, each of them
destroyed and routed again while the wires of every other net (78,655) were
held as fixed. The router changed no other net's wire and left no marker.
Round 2 found setup and hold outside the margins, no slew, capacitance or
marker, and passed the database on unchanged in 140 s.

.. code-block:: text

   worst paths before
   SS  setup     12.1 ps  u_edge_gather.message_pair_q[78]$_DFF_P_/D  from u_edge_gather.source1_q[0]$_DFF_P_/QN
   SS  hold      24.1 ps  u_edge_gather.adjacency_q[160]$_DFF_P_/D  from u_edge_finder.g_row[10].row_q[0]$_SDFF_PP0_/QN
   FF  hold       5.6 ps  u_edge_finder.test_same_q$_DFF_P_/SI  from u_edge_finder.test_present_q$_DFF_P_/QN
   worst paths after
   SS  setup     22.0 ps  u_mac_array.g_lane[24].result_q[1]$_SDFF_PP0_/D  from u_mac_array.shift_q[12]$_DFF_P_/QN
   SS  hold      24.1 ps  u_edge_gather.adjacency_q[160]$_DFF_P_/D  from u_edge_finder.g_row[10].row_q[0]$_SDFF_PP0_/QN
   FF  hold       6.2 ps  u_edge_gather.adjacency_q[182]$_DFF_P_/D  from u_edge_finder.g_row[11].row_q[6]$_SDFF_PP0_/QN
   slack moves on untouched paths (after minus before)
   SS  setup  35182 untouched,   55 touched; largest increase +0.71 ps at u_node_builder.g_node[3].u_gate.u_icg/ENA; largest decrease -0.81 ps at u_edge_finder.template_word_q[1][1]$_DFF_P_/SI
   SS  hold   35059 untouched,    4 touched; largest increase +0.62 ps at u_node_file.slot_raw_q[46]$_SDFF_PP0_/D; largest decrease -0.57 ps at u_node_file.projection[700]$_DFF_P_/D
   FF  setup  35186 untouched,   51 touched; largest increase +0.41 ps at u_node_builder.g_node[3].u_gate.u_icg/ENA; largest decrease -0.32 ps at u_edge_finder.template_word_q[1][1]$_DFF_P_/SI
   FF  hold   35059 untouched,    4 touched; largest increase +0.32 ps at u_node_file.slot_raw_q[46]$_SDFF_PP0_/D; largest decrease -0.32 ps at u_node_file.slot_raw_q[44]$_SDFF_PP0_/D
   cells added 1, resized 2, removed 0; 1 moved by legalization, at most 0.054 um
   nets rerouted: 7, listed in eco_1_nets.txt
   attempt 1: 2553 s, no marker left
   wires held as fixed during the route: 78655
   other nets whose wires the router changed: 0
   router markers left: 0
   run time of the round: 3099 s

The nets rerouted: ``_010992_``, ``_011189_``, ``_017694_``, ``_017722_``,
``_017723_``, ``net10547`` and ``u_node_file.group_q[1]``.
Untouched paths moved by at most 0.81 ps. The route took 2,553 s of the
round's 3,099 s, for seven nets: pin access and each iteration of the
detailed router walk the whole die, whatever the number of nets (in r35, on
the same database, 2,385 s). The own check ``check_eco`` passed on the two
round reports. Every line of the round report but the times equals r35's,
and r37's final database equals r35's byte for byte.

Read-back of the views
======================

The own check ``check_views`` (``scripts/readback_views.py``) on r37's views,
GDS, database and SPEF:

- The abstract equals the GDS: 396 signal pins on their edges and layers,
  126 supply shapes on M9, the outline and the obstructions. The abstract is
  that of release 1.1.
- Every output figure of the models lies 0.48 to 1.89 ps on the safe side of
  the routed block, for each transition at 4, 23.5 and 38.5 fF, and every
  input's setup and hold equals the routed block's within 0.001 ps. The
  insertion and the clock pin capacitance equal the routed block's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late clock to output, margin (ps)
     - Early clock to output, margin (ps)
     - ``core_clk`` insertion (ps)
     - ``fab_clk`` insertion (ps)
     - Clock pin capacitance (fF)
   * - SS
     - 0.51 to 1.89
     - 0.49 to 1.87
     - 264.9 to 386.2
     - 162.8 to 189.5
     - ``core_clk`` 2.85, ``fab_clk`` 2.57
   * - TT
     - 0.50 to 1.86
     - 0.48 to 1.84
     - 203.9 to 309.1
     - 125.9 to 154.0
     - ``core_clk`` 3.03, ``fab_clk`` 2.75
   * - FF
     - 0.49 to 1.81
     - 0.49 to 1.83
     - 170.3 to 263.4
     - 105.2 to 134.2
     - ``core_clk`` 3.31, ``fab_clk`` 3.03

The clock pins now load the chip with one BUFx24 input each (the root
buffer), against the whole root net in release 1.1 (18.56 fF for
``core_clk`` at SS).

DRC coverage
============

On ASAP7 the sign-off's DRC deck judges a sample of 56 of the die's 276
windows in each run. r36's draw (the default seed) is the one that r37 and
r38 made on the same layout: r37's draw judged the same 56 windows (``scripts/drc_windows.py`` finds no new one in it). Four more draws (``--seed`` 1 to 4, at
4 threads, each with its own output folder) ran on r35's build, whose GDS
equals r37's in every record but the dates (the library's and 158 structures' begin records, 954 bytes). Each draw passed with no violation. ``scripts/drc_windows.py``
places each clipped window on the die's grid of 23 by 12 windows by its vias
and counts them:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Violations
     - Time (s)
   * - r36 (default)
     - 56
     - 56
     - 0
     - 2,835 s into r36's sign-off run at 4 threads, beside r37
   * - ``--seed 1``
     - 56
     - 38
     - 0
     - 808
   * - ``--seed 2``
     - 56
     - 33
     - 0
     - 794
   * - ``--seed 3``
     - 56
     - 25
     - 0
     - 875
   * - ``--seed 4``
     - 56
     - 12
     - 0
     - 844

Together the five draws judged 164 of the 276 windows (59.4%), one fewer
than release 1.1's five draws (165). Judged windows are marked ``#``, north
at the top:

.. code-block:: text

   ...#......##.#.#.......
   .#....#########.#....#.
   .##############......##
   .#.############.#....##
   ###.##.###.###.###..##.
   ##.###.###.#######..###
   .#############.##....##
   .###.####.#####.#....#.
   .#########.#####.....##
   ..#.#############.....#
   .####..###.###.##.....#
   ....#...####.........#.

The draws favour windows with cells. The 112 windows never judged lie mostly
over the weight macros and the row-free channel between them (the columns at
x = 170 to 210 um) and along the north and south edges.

Not checked
===========

* The clock network's power of release 1.1 was not read, so the trees are
  compared by the total power only.
* Every timing, power and IR figure rests on the typical-only fakeram7 views
  and is an estimate.
* The sign-off's ``routing`` group held the nets with the double-spacing
  rule to the LEF's spacing, not to the rule's (its own note). The detailed
  router, which reads the rule, ended at 0 markers.
