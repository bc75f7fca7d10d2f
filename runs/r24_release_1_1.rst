=====================================================================
r23 to r25: release 1.1 from a clean checkout of 20348ca
=====================================================================

Release 1.1 keeps the RTL, constraints and layout of release 1.0 and
changes the hand-off views: each corner gets a late and an early timing
model whose output tables are the routed block's own arrival at the pin
(integration notes, Timing models). The flow also gains the clock-pin report
(``make clock_pins``) and the read-back of the views as an own check
(``check_views``). The tree change that was meant for this release failed
the port skew limit in run r22 (its own record) and is not part of it.

- r23: ``make views`` at commit 457b15e on a copy of r20's build (every stage
  before the views unchanged, so only the views ran), 962 s. Its late and
  early Liberty at SS, TT and FF were committed as 20348ca, the release
  candidate, with the abstract unchanged. The same models, built earlier
  from r20's database by the same scripts in sessions of their own, were
  byte for byte the same.
- r24: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 20348ca, next
  to the locked limits, with an empty build folder, at 8 threads,
  uninterrupted and with nothing started by hand. 8,217 s.
- r25: after r24 had ended, ``signoff run signoff/gnf_engine.toml --release
  -j 8`` with a folder of its own for the output, on r24's build in the same
  clone. 1,267 s.
- DRC draws: ``signoff run signoff/gnf_engine.toml --only drc --seed N -j 4``
  for N = 1 to 4, each with its own output folder, on a copy of r20's build,
  whose GDS equals r24's but for the dates of its records.

Verdicts
========

r24: **SIGNOFF PASS**, 29 groups passed, and all seven own checks passed,
the read-back of the views (``check_views``) among them. The rebuild check
compared all seven committed views (the abstract and the six models) with
r24's own and found them equal. The record group only writes with
``--record``: it wrote 15 figures to ``runs/signoff.csv``, which came out
byte for byte the same as the committed file, so the clone stayed unchanged.
The lines of r24:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  crossings    6 of 6 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  bench        12 of 12 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 215 s
   PASS  slack        42 of 42 items passed, 216 s
   PASS  corners      11 of 11 items passed, 216 s
   PASS  macros       15 of 15 items passed, 319 s
   PASS  constrained  19 of 19 items passed, 430 s
   PASS  exceptions   3 of 3 items passed, 430 s
   PASS  clocks       16 of 16 items passed, 430 s
   PASS  sdc          21 of 21 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 756 s
   PASS  routing      6 of 6 items passed, 811 s
   PASS  power        4 of 4 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1045 s
   PASS  gatesim      16 of 16 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 1242 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnf_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

r25: **SIGNOFF PASS** under the release bars (``release`` is true in its
report), 30 groups passed, no group not run. The record group compared its
figures with ``runs/signoff.csv`` as r24 wrote it (unchanged from the
committed file) and found all 17 within their bounds. Its figures equal
r24's. The lines of r25:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  crossings    6 of 6 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  bench        12 of 12 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  slack        42 of 42 items passed, 236 s
   PASS  corners      11 of 11 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  macros       15 of 15 items passed, 263 s
   PASS  power        4 of 4 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 621 s
   PASS  constrained  19 of 19 items passed, 624 s
   PASS  exceptions   3 of 3 items passed, 624 s
   PASS  clocks       16 of 16 items passed, 624 s
   PASS  sdc          21 of 21 items passed, 624 s
   PASS  ir           2 of 2 items passed, 780 s
   PASS  routing      6 of 6 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  gatesim      16 of 16 items passed, 1163 s
   PASS  mutants      2 of 2 items passed, 1257 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gnf_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Stages of r24
=============

Stage times are longer than r20's, since the four DRC draws and a CI
rehearsal ran beside r24 for its first 90 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 142
     - 76,217 cells, 11,352 flip-flops
   * - cell count, floorplan, scan swap, slices, grid
     - 65
     -
   * - global and detailed placement, stitching
     - 479
     -
   * - clock tree and repair
     - 225
     -
   * - global route and repair
     - 540
     -
   * - detailed route
     - 1,720
     - 0 markers
   * - ECO, two rounds
     - 2,016
     - round 1: SS setup to +21.2 ps, FF hold +6.1 ps, whole block rerouted; round 2: no miss, passed on
   * - GDS, final reports, tree report, congestion map, clock pins
     - 435
     -
   * - views
     - 874
     - the three corners' routed figures read side by side at 4 threads each
   * - sign-off command and own checks
     - 1,713
     - SIGNOFF PASS; own checks 7 of 7
   * - whole run
     - 8,217
     -

Figures
=======

Every figure of r24's report equals r20's to the last digit that the report
gives (compared with the same script on both ``report.json`` files), and
r24's final DEF equals r20's byte for byte. The routed picture and the
clock-pin table equal those that the same scripts gave on r20's build.

.. list-table::
   :header-rows: 1

   * - Class
     - r24 (and r20)
   * - setup WNS ``func`` SS / TT / FF
     - +21.2 / +198.2 / +257.4 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +237.5 / +438.7 / +542.5 ps
   * - hold WNS SS / TT / FF (both modes)
     - +11.0 / +12.4 / +6.1 ps
   * - clock-pin slew at TT (registers)
     - 59.9 ps (limit 60, target 57)
   * - mean insertion ``core_clk`` SS / TT / FF
     - 344.5 / 256.2 / 207.1 ps
   * - skew, port skew (SS)
     - 93.3, 42.7 ps (port skew limit 49.9 ps)
   * - router markers, DRC, LVS
     - 0; clean on the sampled windows (below); clean
   * - IR drop (VDD)
     - 1.87% (11.8 mV)
   * - power on the workload
     - 42.6 mW, 32.0 mW of it the fixed SRAM figures
   * - utilization, SLVT share
     - 61.3%; 6.87% (5,448 of 79,273 cells)
   * - cells after synthesis / routed
     - 76,217 / 79,273
   * - wire length, vias
     - 654,516 um; 904,661
   * - interval, latency
     - 350, 379 cycles
   * - coverage, mutants
     - lines 99.6%, branches 99.3%; all 96.7%, control 95.0%

The SRAM figures rest on the typical-only fakeram7 views and are estimates.

Equal builds
============

- The abstract and the six models that r24 built are byte for byte equal to
  the ones committed in ``views/``, so the rebuild check passed with no
  difference.
- r24's final DEF equals r20's, and so does every figure of its report.
- r24's GDS and that of the copy of r20's build that the DRC draws read have
  the same size and differ in 948 bytes, all of them in the date fields of
  the library and structure records (read record by record).
- The routed picture of r24, and the placed picture that ``make image`` drew
  in the clone after r25, are byte for byte equal to ``runs/routed.png`` and
  ``runs/placed.png``, first committed from r19.
- The clock-pin table and the slew map of r24 equal those that the same
  scripts gave on r20's build.

Clock-tree pins
===============

``make clock_pins`` gives the slew of every pin of both clock trees at SS, TT
and FF (``build/flow/reports/clock_pins.tsv``, committed as
``runs/r24_clock_pins.tsv``, one line a pin, sorted by kind and by slew at
TT). The worst pin of each kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Over 57 / 60 ps at TT
     - Worst pin at TT
   * - register clock pin
     - 11,352
     - 65.4
     - 59.9
     - 57.9
     - 2 / 0
     - ``u_node_builder.g_node[8].quality_q[2]``
   * - clock gate (ICGx1) clock pin
     - 101
     - 75.3
     - 67.4
     - 64.9
     - 1 / 1
     - ``u_weight_fetch.g_macro[1].u_cluster_gate.u_icg``
   * - SRAM clock pin
     - 6
     - 31.6
     - 24.4
     - 20.8
     - 0 / 0
     - ``u_weight_fetch.u_weight1.u_macro``
   * - tree buffer input
     - 1,189
     - 121.3
     - 111.6
     - 107.8
     - 207 / 194
     - ``clkbuf_leaf_10_u_sorter.result_clk``
   * - the builder's dummy loads
     - 268
     - 60.4
     - 55.0
     - 53.5
     - 0 / 0
     - ``clkload116``

The limit of 60 ps at TT and the tree's target of 57 ps apply to the
register clock pins. Two registers lie over the target, both on node 8's
leaf: ``quality_q[2]`` at 59.9 ps and ``quality_q[0]`` at 59.7 ps; the next
is 53.6 ps. The table equals, line for line, the one that the same scripts
gave on r20's database.

.. image:: clock_slew_TT.png
   :alt: register clock-pin slew at TT over the die, run r24

Register clock pins at TT (``scripts/clock_slew_image.py``): grey under 40 ps,
blue to 50, orange to 57, red to 60 ps; black rings are clock gates. The red
pins are the two registers of node 8's leaf in the middle of the die.

Read-back of the views
======================

The own check ``check_views`` (``scripts/readback_views.py``) on r24's views,
GDS, database and SPEF:

- The abstract equals the GDS: 396 signal pins on their edges and layers,
  126 supply shapes on M9, the outline and the obstructions.
- The models, read as a chip reads them (late as the max library, early as
  the min library), against the routed database at SS, TT and FF, with every
  output loaded in turn with 4, 23.5 and 38.5 fF. Every output figure lies
  0.15 to 2.26 ps on the safe side of the routed block (late clock to output
  at least, early clock to output at most the routed block's), for each
  transition. Every input's setup and hold equals the routed block's within
  0.001 ps. The insertion and the clock pin capacitance equal the routed
  block's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late clock to output, margin (ps)
     - Early clock to output, margin (ps)
     - ``core_clk`` insertion (ps)
     - ``fab_clk`` insertion (ps)
   * - SS
     - 0.22 to 2.06
     - 0.17 to 2.25
     - 243.8 to 383.6
     - 103.1 to 160.2
   * - TT
     - 0.17 to 2.08
     - 0.48 to 2.26
     - 185.6 to 285.7
     - 81.6 to 123.9
   * - FF
     - 0.15 to 2.02
     - 0.49 to 2.18
     - 152.5 to 230.5
     - 69.1 to 102.9

On its bad input (``tests/cases/views_kinder``: the late clock-to-output
tables of ``candidate1_data[40]`` at SS lowered by the 0.5 ps guard and
1 ps, on the same models built from r20's database) the read-back failed
with three mismatches, all on that pin, 0.8 to 0.9 ps kinder than the routed
block at each of the three loads.

DRC coverage
============

On ASAP7 the sign-off's DRC deck judges a sample of 56 of the die's 276
windows in each run. r24's own draw is the same as r20's (the same layout
gives the same draw). Four more draws (``--seed`` 1 to 4) ran on a copy of
r20's build, whose GDS equals r24's in every record but the dates. Each draw
passed with no violation. ``scripts/drc_windows.py`` places each clipped
window on the die's grid of 23 by 12 windows by its vias and counts them:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Violations
     - Time (s)
   * - r24 (default), equal to r20's
     - 56
     - 56
     - 0
     - 1,045 (in r24's sign-off run, at 8 threads)
   * - ``--seed 1``
     - 56
     - 38
     - 0
     - 539
   * - ``--seed 2``
     - 56
     - 33
     - 0
     - 529
   * - ``--seed 3``
     - 56
     - 26
     - 0
     - 542
   * - ``--seed 4``
     - 56
     - 12
     - 0
     - 528

Together the five draws judged 165 of the 276 windows (59.8%). Judged
windows are marked ``#``, north at the top:

.. code-block:: text

   ...#......##.#.#.......
   .#.....###.####.#....#.
   .##############......##
   .#.############.#....##
   ###.##.###.###.###...#.
   ##.###.###.#######..###
   .################....##
   .########.#####.#....#.
   .#########.#####.....##
   ..###############.....#
   .####..###.###.##.....#
   ....#...####..#......#.

The draws favour windows with cells. The 111 windows never judged lie mostly
over the weight macros and the row-free channel between them (the columns at
x = 170 to 210 um) and along the north and south edges.
