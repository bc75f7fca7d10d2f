==========================================================
r20 and r21: release 1.0 from a clean checkout of 4b4c84d
==========================================================

Commit 4b4c84d is the release candidate. It holds the flow of d72919f, whose
run r19 signed off, r19's views in ``views/`` named under ``[[rebuilt]]``, and
the bench with the gather tests' event play in one task (same stimulus, same
checks). Both runs were made in a fresh clone of it, next to the locked
limits, so that the lock check compares the project's copy (r19 ran elsewhere
and read N/A there).

- r20: ``make signoff`` with an empty build folder, at 8 threads, uninterrupted
  and with nothing started by hand. It built every stage, the GDS and the
  views, ran the sign-off command and the six own checks. 6,795 s.
- r21: after r20 had ended, ``signoff run signoff/gnf_engine.toml --release
  -j 8`` with a folder of its own for the output, on r20's build in the same
  clone, with the clone unchanged. 1,249 s.

Verdicts
========

r20: **SIGNOFF PASS**, 30 groups passed, and all six own checks passed.
r21: **SIGNOFF PASS** under the release bars (``release`` is true in its
report), 30 groups passed, no group not run. Its groups and figures equal
r20's. The lines of r21:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  crossings    6 of 6 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  bench        12 of 12 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        42 of 42 items passed, 214 s
   PASS  corners      11 of 11 items passed, 214 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  macros       15 of 15 items passed, 400 s
   PASS  exceptions   3 of 3 items passed, 634 s
   PASS  clocks       16 of 16 items passed, 634 s
   PASS  constrained  19 of 19 items passed, 634 s
   PASS  sdc          21 of 21 items passed, 635 s
   PASS  rtl          7 of 7 items passed, 830 s
   PASS  power        4 of 4 items passed, 966 s
   PASS  routing      6 of 6 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1096 s
   PASS  gatesim      16 of 16 items passed, 1171 s
   PASS  mutants      2 of 2 items passed, 1240 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gnf_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The four groups that read N/A have nothing to judge: nothing is frozen, the
kit has no antenna rules, no macro is a hardened block, and the project lists
no fault of its own. The record group compared r20's and r21's figures with
``runs/signoff.csv`` (written by r19) and found all 17 within its bounds.

Stages of r20
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 132
     - 76,217 cells, 11,352 flip-flops
   * - cell count, floorplan, scan swap, slices, grid
     - 57
     -
   * - global and detailed placement, stitching
     - 479
     -
   * - clock tree and repair
     - 230
     -
   * - global route and repair
     - 561
     -
   * - detailed route
     - 1,587
     - 0 markers
   * - ECO, two rounds
     - 1,948
     - round 1: SS setup to +21.2 ps, FF hold +6.1 ps, whole block rerouted; round 2: no miss, passed on
   * - GDS, final reports, tree reports, congestion map, views
     - 505
     -
   * - sign-off command and own checks
     - 1,296
     - SIGNOFF PASS; own checks 6 of 6
   * - whole run
     - 6,795
     -

Figures
=======

Every figure of r20's report equals r19's to the last digit that the report
gives (compared with the same script on both ``report.json`` files):

.. list-table::
   :header-rows: 1

   * - Class
     - r20 and r21
   * - setup WNS ``func`` SS / TT / FF
     - +21.2 / +198.2 / +257.4 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +237.5 / +438.7 / +542.5 ps
   * - hold WNS SS / TT / FF (both modes)
     - +11.0 / +12.4 / +6.1 ps
   * - clock-pin slew at TT (registers)
     - 59.9 ps (limit 60)
   * - mean insertion ``core_clk`` SS / TT / FF
     - 344.5 / 256.2 / 207.1 ps
   * - skew, port skew (SS)
     - 93.3, 42.7 ps (port skew limit 49.9 ps)
   * - router markers, DRC, LVS
     - 0; clean; clean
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

- The LEF and the SS and FF Liberty that r20 built are byte for byte equal to
  the ones committed in ``views/``, so the rebuild check passed with no
  difference.
- r20's final DEF equals r19's.
- r20's GDS equals r19's in every record but the dates of the library and of
  each structure.
- The placed picture (``make image``, run in the clone after r21) and the
  routed picture of r20 are byte for byte equal to ``runs/placed.png`` and
  ``runs/routed.png``, which were committed from r19.

Read-back of the views
======================

``scripts/readback_views.py`` on r20's views, GDS, database and SPEF (the
command of the integration notes) gave the same lines as on r19's: the
abstract equals the GDS (396 signal pins, 126 supply shapes on M9), every
input, the insertion and the clock pin capacitance equal the routed database,
and the read-back fails on the same 31 output bits (late clock to output up to
3.7 ps short, early up to 20.5 ps late). These stay a listed miss, given as
margins in the integration notes.
