=====================================================================
r47 and r48: release 1.3 from a clean checkout of 64ddaa1
=====================================================================

Release 1.3 keeps the RTL, the outline, the floorplan, the placement and the
constraints of release 1.2, and changes two things:

* a threshold-voltage recovery stage after the ECO (``flow/vt_swap.tcl``,
  ``make vt_swap``), which swaps cells off the clock trees to RVT, or SLVT
  to LVT, where every endpoint keeps 20 ps of setup at every corner, no
  corner's worst hold falls and no slew limit breaks, with the own check
  ``check_vt_swap`` that the swap moved no cell and no wire;
* the upper clock-tree nets at the default wire rule (commit 96b1efe), since
  release 1.2's double spacing made detailed route about five times slower
  (records of runs r40 and r46).

Commit 64ddaa1 is the release candidate. Its ``views/`` hold the views of
run r46 (main's candidate flow, from an empty build folder).

- r47: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 64ddaa1,
  next to the locked limits, with an empty build folder, at 8 threads,
  uninterrupted. 14,731 s (4.09 hours).
- r48: after r47 had ended, ``signoff run signoff/gnf_engine.toml --release
  -j 8`` with a folder of its own for the output, on r47's build in the same
  clone. 1,948 s.
- DRC draws: ``signoff run signoff/gnf_engine.toml --only drc --seed N -j 4``
  for N = 1 to 4, each with its own output folder, on r46's build, whose GDS
  equals r47's but for its dates (below).

Beside r47 ran, at 4 threads and a lower priority: the four DRC draws, one
after another, for its first 42 minutes (synthesis, placement, the tree,
global route and the first ten minutes of detailed route); a
read of r46's kept cells (a first draft of ``flow/vt_kept.tcl``, four
minutes) during its ECO; and a CI rehearsal (``env -u HOME bash .ci/run`` in a clean clone of
64ddaa1, passed in 20 minutes) during its swap stage. Its global route,
detailed route and ECO took longer than r46's for it.

Verdicts
========

r47: **SIGNOFF PASS**, 29 groups passed, the lock of the limits, the
testbench and its cases among them, and all ten own checks passed:
``check_floorplan``, ``check_slots``, ``check_slots_place``, ``check_slvt``,
``check_xprop``, ``check_scan``, ``check_views``, ``check_clock_transition``,
``check_eco`` and ``check_vt_swap``. The rebuild check compared all seven
committed views (the abstract and the six models) with r47's own and found
them equal. The record group only writes with ``--record``: it wrote 15
figures to ``runs/signoff.csv``; against release 1.2's file, cell area, hold
slack, power, setup slack and wire length changed (committed with this
record). The lines of r47:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  crossings    6 of 6 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  electrical   13 of 13 items passed, 385 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  slack        42 of 42 items passed, 387 s
   PASS  corners      11 of 11 items passed, 387 s
   PASS  bench        12 of 12 items passed, 558 s
   PASS  macros       15 of 15 items passed, 596 s
   PASS  clocks       16 of 16 items passed, 757 s
   PASS  exceptions   3 of 3 items passed, 757 s
   PASS  constrained  19 of 19 items passed, 757 s
   PASS  sdc          21 of 21 items passed, 758 s
   PASS  power        4 of 4 items passed, 872 s
   PASS  rtl          7 of 7 items passed, 970 s
   PASS  routing      6 of 6 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 1362 s
   PASS  gatesim      16 of 16 items passed, 1468 s
   PASS  mutants      2 of 2 items passed, 1565 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnf_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

r48: **SIGNOFF PASS** under the release bars (``release`` is true in its
report), 30 groups passed, no group not run. The record group compared its
figures with ``runs/signoff.csv`` as r47 wrote it and found all 17 within
their bounds. The lines of r48:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  crossings    6 of 6 items passed, 195 s
   PASS  bench        12 of 12 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 456 s
   PASS  parasitics   3 of 3 items passed, 456 s
   PASS  slack        42 of 42 items passed, 459 s
   PASS  corners      11 of 11 items passed, 459 s
   PASS  coverage     3 of 3 items passed, 576 s
   PASS  power        4 of 4 items passed, 818 s
   PASS  exceptions   3 of 3 items passed, 928 s
   PASS  constrained  19 of 19 items passed, 928 s
   PASS  clocks       16 of 16 items passed, 929 s
   PASS  sdc          21 of 21 items passed, 929 s
   PASS  macros       15 of 15 items passed, 1004 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1266 s
   PASS  routing      6 of 6 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 1686 s
   PASS  gatesim      16 of 16 items passed, 1767 s
   PASS  mutants      2 of 2 items passed, 1932 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gnf_engine: 30 passed; not applicable: frozen, antenna, levels, faults

While r48 ran, ``flow/power_kinds.tcl`` and ``flow/vt_kept.tcl`` read r47's
build at 4 threads (read only; their reports went to the build's report
folder, which the sign-off command does not read).

Stages of r47
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - r47 (s)
     - r46 (s)
     - Release 1.2, r37 (s)
     - Result
   * - synthesis
     - 148
     -
     - 195
     - 76,217 cells, 11,352 flip-flops
   * - cell count, floorplan, scan swap, slices, grid
     - 69
     -
     - 89
     -
   * - global and detailed placement, stitching
     - 684
     - 1,082 from synthesis
     - 879
     -
   * - clock tree and repair
     - 316
     - 345
     - 370
     -
   * - global route and repair
     - 789
     - 627
     - 1,452
     -
   * - detailed route
     - 1,990
     - 1,552
     - 9,408
     - markers 33,315, 6,424, 4,932, 183, 3, 2, 2, then 0, as in r46
   * - ECO, two rounds
     - 3,222
     - 2,442
     - 3,349
     - round 1: 33 cells added, 2 resized, 74 nets rerouted in two attempts; round 2: 2 nets rerouted; no other net changed
   * - threshold-voltage swap
     - 3,434
     - 3,293
     -
     - 68,455 LVT and 3,721 SLVT cells to RVT, 713 SLVT to LVT; setup at SS +20.0 ps in ``func``, +92.6 ps in ``shift``
   * - GDS, final reports, tree report, congestion map, clock pins
     - 634
     - 710
     - 950
     - every clock-tree pin within 100 ps
   * - views
     - 1,180
     - 1,155
     - 1,622
     -
   * - sign-off command, own checks and make's own steps
     - 2,265
     -
     - 2,615
     - SIGNOFF PASS; own checks 10 of 10
   * - whole run
     - 14,731
     -
     - 20,942
     -

The run took 4.09 hours against release 1.2's 5.82. The job aimed at 4
hours; the 5.5 minutes over it are less than the 1,380 s by which its global
route, detailed route and ECO took longer than r46's, with other runs beside
it. The swap stage, new in
this release, took 57 minutes of it.

Equal builds
============

- r47's detailed-route database is byte for byte equal to r46's, as are its
  ECO DEF (``12_eco.def``), ``final.def`` and ``final.v``: the flow repeats
  exactly at 8 threads. The swap list (``reports/vt_swap.tsv``), the mode
  check (``vt_swap_modes.txt``), the final timing reports at SS, TT and FF,
  the clock-pin tables and the chain table equal r46's; the swap summary
  differs only in its run time.
- r47's GDS and r46's have the same size and the same 14,009,105 records,
  which differ only in the date fields of the library's and the structures'
  begin records (read record by record). The DRC draws on r46's build
  therefore judge r47's layout.
- The seven views that r47 built equal the committed ones (r46's), so the
  rebuild check passed with no difference; the read-back's port tables at SS,
  TT and FF equal r46's. Each of the 94 figures of r47's sign-off report
  equals r46's but the RTL simulation's time.
- The routed picture and the slew map of r47 equal ``runs/r46_routed.png``
  and ``runs/r46_clock_slew_TT.png`` byte for byte. The placed picture that
  ``make image`` drew in r47's clone after r48 equals ``runs/placed.png``,
  first committed from r19: the placement has not changed since release 1.0.

DRC coverage
============

``scripts/drc_windows.py`` on the four draws and r47's own sign-off output:

.. code-block:: text

   drc13_s1: pass, 0 violations, 56 windows (56 new)
   drc13_s2: pass, 0 violations, 56 windows (44 new)
   drc13_s3: pass, 0 violations, 56 windows (32 new)
   drc13_s4: pass, 0 violations, 56 windows (18 new)
   r47 (sign-off): pass, 0 violations, 56 windows (14 new)
   judged together: 164 of 276 windows (59.4%)

Each draw took 626 to 662 s at 4 threads.

Figures beside release 1.2
==========================

The sign-off command's figures of r47, in ``func`` but where named. They
rest on the typical-only fakeram7 views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r47)
     - Release 1.2 (r37)
   * - setup WNS ``func`` SS / TT / FF
     - +20.0 / +158.0 / +225.8 ps
     - +22.0 / +221.2 / +280.5 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +92.6 / +341.4 / +477.1 ps
     - +217.9 / +424.4 / +521.3 ps
   * - hold WNS SS / TT / FF (both modes)
     - +31.1 / +17.3 / +8.9 ps
     - +24.1 / +12.3 / +6.2 ps
   * - hold buffers
     - 2,027
     - 2,053
   * - register clock-pin slew at TT (limit 60 ps, target 57 ps)
     - 52.0 ps
     - 50.2 ps
   * - worst clock-tree pin SS / TT / FF (limit 100 ps)
     - 85.9 / 82.5 / 84.8 ps
     - 94.6 / 93.0 / 95.7 ps
   * - mean ``core_clk`` insertion SS / TT / FF
     - 343.2 / 268.8 / 226.1 ps
     - 330.0 / 258.3 / 217.3 ps
   * - skew, port skew (SS)
     - 89.9, 37.9 ps (port skew limit 49.9 ps)
     - 90.1, 31.1 ps
   * - power on the workload (SS)
     - 42.20 mW: internal 22.86, switching 3.13, leakage 1.21; SRAMs 32.01, clock network 4.14, registers 3.78
     - 43.73 mW: leakage 2.24; SRAMs 32.02, clock network 4.08, registers 4.21
   * - leakage at SS (target at most 1.118 mW)
     - 1.213 mW, missed
     - 2.237 mW
   * - IR drop (VDD, VSS)
     - 1.87% (11.8 mV), 1.76% (11.1 mV)
     - 1.87% (11.8 mV), 1.77% (11.1 mV)
   * - worst signal slew, capacitance (SS)
     - 319.2 ps (limit 320), 15.9 fF (limit 23.04)
     - 290.5 ps, 15.9 fF
   * - router markers, DRC, LVS
     - 0; clean on the sampled windows (above); clean
     - 0; clean on 164 of 276 windows; clean
   * - utilization; cells RVT / LVT / SLVT
     - 62.2%; 72,176 / 6,620 / 966 (SLVT 1.21%)
     - 62.4%; 0 / 74,674 / 5,467 (SLVT 6.82%)
   * - cells after synthesis / routed
     - 76,217 / 79,762
     - 76,217 / 80,141
   * - wire length, vias
     - 655,126 um; 910,643
     - 672,808 um; 950,119
   * - interval, latency
     - 350, 379 cycles
     - 350, 379 cycles
   * - coverage, mutants
     - lines 99.6%, branches 99.3%; all 96.7%, control 95.0%
     - the same

Against the job's targets: leakage at SS is 1.213 mW, over half of release
1.2's (1.118 mW), so that target is missed; total power fell by 1.53 mW, more
than the 1.02 mW of leakage saved; setup at SS is at least +20 ps in both
modes; hold at SS, TT and FF is above release 1.2's; every clock-tree pin is
within 100 ps at every corner and mode, the register clock pins within 57
ps at TT and the port skew within 49.9 ps; the SLVT share fell from 6.82% to
1.21%. Setup at TT and FF, and in ``shift`` at SS, fell with the swap, as the
job expected. The worst signal slew at SS rose to 319.2 ps, 0.8 ps under the
limit: the swap stage allows a swap up to the Liberty limit.

Cells that kept a faster flavour
================================

``flow/vt_kept.tcl`` on r47's build, with r47's power report
(``VT_KEPT_POWER=build/signoff/gnf_engine/power/instances.tsv``) and the
kinds that ``flow/power_kinds.tcl`` read from r47's ``final.odb`` (equal to
r46's table): every LVT and SLVT cell, the worst setup slack through it at
SS, TT or FF, and its leakage at SS. A first draft of the script, which
found the tree by its own search, gave the same table on r46's and r47's
builds.

.. code-block:: text

   kind         vt       <25   25-30   30-40   40-60  60-100   >=100     all    leakage uW   under 30 uW
   hold_buffer  L          8       2       0       0       0       0      10          0.13          0.13
   logic        L       2444     744     305      67      46       3    3609         46.49         41.10
   logic        SL       820      84       4       0       0       0     908         73.15         72.99
   register     L        415     203     212     216      55       5    1106         25.65         14.23
   tree         L        262      40      45      43      88    1405    1883        156.10         16.11
   tree         SL         0       0       0       0       0      58      58          5.99          0.00

The clock-tree cells keep their flavour by the stage's rule. Of the 5,633
other cells, 4,720 have under 30 ps of setup slack through them, within a
swap's delay of the 20 ps margin, and they hold 0.128 of the 0.145 mW that
these cells leak. The 488 registers with more slack than that were held by
the paths of the registers on their clock net (whose clock arrival moves
with the clock pin's load), by hold, or by a slew limit; the stage records
only that a limit held them, not which. With every one of the 5,633 cells in
RVT, the block would still leak about 1.08 mW, over the target.
