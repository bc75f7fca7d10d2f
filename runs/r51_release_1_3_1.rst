============================================================================
r51 to r53: release 1.3.1, release 1.3's design with the stream queue mended
============================================================================

Release 1.3.1 is release 1.3's design (commit 64ddaa1) with one RTL change
in ``rtl/node_builder.sv`` (commit a4862e9): a stream's ``last`` leaves its
queue at once and waits for its pairing verdict in a register of the node
builder (``waiting_q``), so that an event that waits for its partner takes
no queue room from the next event (test ``pairing_early_next`` of
``test=pairing``, which fails on release 1.3's RTL). The outline, floorplan,
pin order, grid, slot table, constraints and the specification's limits are
release 1.3's. The flow is release 1.3's with two changes to the ECO stage
and one to the swap stage, made during r51 (below). Commit 096e05b, which
holds r51's views, is the release candidate.

- r51: the layout run. A fresh clone of main with an empty build folder,
  ``make views clock_pins gds final_report cts_report congestion`` at 8
  threads, restarted after each change to a stage (below); then, after
  r51's views were committed (096e05b) and the clone moved to that commit,
  ``make signoff SIGNOFF_ARGS=--record`` on the same build, which reran
  only the sign-off command and the own checks, since no stage's inputs had
  changed (``scripts/stage.py`` compares content). Its sign-off took 1,404
  s and its own checks about 530 s, with r52 beside it. ``make image`` in
  the same clone, during that sign-off, drew the placed picture
  (``runs/placed.png``); its stages before the picture were kept.
- r52: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 096e05b,
  next to the locked limits, with an empty build folder, at 8 threads,
  uninterrupted: the same build from nothing, to show that the result
  rebuilds from the committed files in one run. SIGNOFF PASS, own checks 10
  of 10, 14,438 s (section Equal builds).
- r53: ``signoff run signoff/gnf_engine.toml --release -j 8`` with an output
  folder of its own, on r51's build in r51's clone, after r51's sign-off.
- DRC draws: ``signoff run signoff/gnf_engine.toml --only drc --seed N -j 4``
  for N = 1 to 4, each with its own output folder, on r51's build.

Restarts of r51
===============

The clone started at commit a4862e9 at 8 threads. The ECO stage and the
swap stage stopped, and each time the stage was changed on main, the clone
moved to the new commit and the same make command ran again; every stage
before the changed one was kept, since its inputs' content had not changed.

- ECO round 1 stopped at the start of setup repair with RSZ-0074: the
  resizer's trial removal of a placement buffer (``place5098``) found a
  route to 1 of the 22 sinks of its output net (``net5097``). A first
  change, a global route of every net before the repair's incremental
  window, stopped the same way and was not kept. A scratch copy of the
  stage on r51's routed database showed that without buffer removal the
  resizer estimates every net and repairs setup at SS from -7.4 to +20.2 ps
  (12 cells sized, the pins of 2 swapped). Commit 6800294 leaves buffer
  removal out of the ECO's setup repair.
- The ECO's detailed route then left a short on M2 between ``net10818``, a
  net of the repair, and ``lane_value\[191\]``, a held net, in attempts 2
  and 3: the marker reader split the report line as a Tcl list, which
  dropped the backslashes of the escaped brackets, so the database did not
  find ``lane_value[191]`` and only ``net10818`` was routed again. Commit
  763574c reads the names as the report writes them and stops on a name
  that the database does not know. On r51's pre-route database the reports
  of attempts 2 and 3 give both nets, and a made-up name stops the reader.
  That attempt was stopped by hand and the stage run again from its start.
- The swap stage of main's line at the time (release 1.3's with the 90%
  slew margin of commit b3805e6) stopped after its first batch on a setup
  path at SS that fell from +20.0 to +19.81 ps with no swapped cell on it,
  among its nets' loads or on its registers' clock nets. Commit 54b0324
  takes back the drivers of the other inputs of the path's cells in that
  case. The stage then stopped three times on 18 pins over its slew bar
  (90% of the Liberty limit, or the pin's value before the swap) whose slew
  had risen with no swapped cell among their nets' drivers, loads or the
  drivers of those drivers' inputs (54b0324), nor in their fanin to eight
  levels (ffbcc96), nor among the registers on the clock nets of the
  registers in that fanin (d4043c7). The cause of those rises was not
  found. Commit 776427d returns the stage, its own check and its test
  script to release 1.3's (64ddaa1), which bounds the slew by the Liberty
  limit alone, and keeps the setup take-back of 54b0324; the slew-margin
  stage stays on release 1.4's line (2f01b3a).

The stages that finished are those of commit 776427d; commit cbf4fc6 and
096e05b change documents and views only, and the make command at 096e05b
kept every stage.

Verdicts
========

r51: **SIGNOFF PASS**, 29 groups passed, the lock of the limits, the
testbench and its cases among them, and all ten own checks passed:
``check_floorplan``, ``check_slots``, ``check_slots_place``, ``check_slvt``,
``check_xprop``, ``check_scan``, ``check_views``, ``check_clock_transition``,
``check_eco`` and ``check_vt_swap``. The rebuild check compared all seven
committed views (the abstract and the six models of 096e05b) with the
build's and found them equal. The record group wrote 15 figures to
``runs/signoff.csv`` (committed with this record); against release 1.3's
file, cell area, excepted and timed endpoints, hold slack, power, setup
slack, synthesis cells and wire length changed. The lines of r51:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 185 s
   PASS  electrical   13 of 13 items passed, 186 s
   PASS  slack        42 of 42 items passed, 188 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  bench        12 of 12 items passed, 330 s
   PASS  crossings    6 of 6 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 516 s
   PASS  constrained  19 of 19 items passed, 517 s
   PASS  clocks       16 of 16 items passed, 517 s
   PASS  sdc          21 of 21 items passed, 517 s
   PASS  macros       15 of 15 items passed, 532 s
   PASS  rtl          7 of 7 items passed, 671 s
   PASS  routing      6 of 6 items passed, 955 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  power        4 of 4 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  gatesim      16 of 16 items passed, 1281 s
   PASS  mutants      2 of 2 items passed, 1404 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnf_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutant draw catches 29 of 30 of all mutants (96.7%) and 18 of 20 in
control (90.0%, bar 70%); release 1.3 caught 19 of 20 in control. The three
survivors are those that the test plan lists with their reasons: the
``write`` term of a stub queue entry's gate enable, the weight fetch's
``MERGE`` state test, and the edge finder's start condition with the
template access state stuck at idle, new with the mended RTL's draw.

r53: **SIGNOFF PASS** under the release bars (``release`` is true in its
report), 30 groups passed, no group not run, in 1,521 s, with r52 beside it.
The record group compared its figures with ``runs/signoff.csv`` as r51 wrote
it and found all 17 within their bounds. The lines of r53:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  crossings    6 of 6 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  bench        12 of 12 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  macros       15 of 15 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 491 s
   PASS  parasitics   3 of 3 items passed, 495 s
   PASS  slack        42 of 42 items passed, 499 s
   PASS  corners      11 of 11 items passed, 499 s
   PASS  power        4 of 4 items passed, 819 s
   PASS  exceptions   3 of 3 items passed, 824 s
   PASS  constrained  19 of 19 items passed, 825 s
   PASS  clocks       16 of 16 items passed, 825 s
   PASS  sdc          21 of 21 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1003 s
   PASS  rtl          7 of 7 items passed, 1058 s
   PASS  routing      6 of 6 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  gatesim      16 of 16 items passed, 1369 s
   PASS  mutants      2 of 2 items passed, 1511 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gnf_engine: 30 passed; not applicable: frozen, antenna, levels, faults

While r53 ran, ``flow/power_kinds.tcl`` read r51's ``final.odb`` at 4 threads
into a folder outside the build, for the power tables below.

Stages of r51
=============

Each figure is the stage's time in the pass that finished; the passes that
stopped (above) are left out. r52's column is that of the clean rebuild,
uninterrupted, in which each stage ran once.

.. list-table::
   :header-rows: 1

   * - Stage
     - r51 (s)
     - r52 (s)
     - Release 1.3, r47 (s)
     - Result in r51
   * - synthesis
     - 193
     - 137
     - 148
     - 75,827 cells, 11,354 flip-flops (release 1.3: 76,217 and 11,352)
   * - cell count, floorplan, scan swap, slices, grid
     - 97
     - 62
     - 69
     -
   * - global and detailed placement, stitching
     - 774
     - 691
     - 684
     -
   * - clock tree and repair
     - 331
     - 365
     - 316
     - 2,216 hold buffers at the tree stage
   * - global route and repair
     - 918
     - 775
     - 789
     - no overflow; setup +26.1 ps at SS, hold +7.6 ps at FF
   * - detailed route
     - 1,957
     - 2,032
     - 1,990
     - markers 31,779, 6,160, 4,965, 198, 8, 1, 1, then 0
   * - ECO, two rounds
     - 3,571
     - 2,919
     - 3,222
     - round 1: setup at SS -7.4 to +20.0 ps, hold at FF +0.5 to +6.1 ps; 12 cells added, 10 resized, 50 nets rerouted in three attempts (the first stopped on DRT-1231 at a scan-enable pin, the second left 2 markers); round 2 passed the database on unchanged; no other net changed
   * - threshold-voltage swap
     - 2,950
     - 3,538
     - 3,434
     - 68,079 LVT and 3,897 SLVT cells to RVT, 797 SLVT to LVT in three passes; setup at SS +20.0 ps in ``func``, +174.0 ps in ``shift``
   * - GDS, final reports, tree report, congestion map, clock pins
     - 551
     - 706
     - 634
     - every clock-tree pin within 100 ps
   * - views
     - 1,012
     - 1,258
     - 1,180
     -
   * - sign-off command, own checks and make's own steps
     - 1,934
     - 1,955
     - 2,265
     - SIGNOFF PASS; own checks 10 of 10
   * - whole run
     - 14,288 in the passes that finished
     - 14,438
     - 14,731
     -

Figures beside release 1.3
==========================

The sign-off command's figures of r51, in ``func`` but where named. They
rest on the typical-only fakeram7 views and are estimates. Power by kind is
``scripts/power_breakdown.py`` on r51's power report with the kinds that
``flow/power_kinds.tcl`` read from r51's ``final.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (r51)
     - Release 1.3 (r47)
   * - setup WNS ``func`` SS / TT / FF
     - +20.0 / +154.9 / +231.8 ps
     - +20.0 / +158.0 / +225.8 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +174.0 / +394.9 / +507.3 ps
     - +92.6 / +341.4 / +477.1 ps
   * - hold WNS SS / TT / FF (both modes)
     - +31.5 / +18.2 / +8.2 ps
     - +31.1 / +17.3 / +8.9 ps
   * - hold buffers
     - 2,606
     - 2,027
   * - register clock-pin slew at TT (limit 60 ps, target 57 ps)
     - 40.4 ps
     - 52.0 ps
   * - worst clock-tree pin SS / TT / FF (limit 100 ps)
     - 98.1 / 95.2 / 95.9 ps
     - 85.9 / 82.5 / 84.8 ps
   * - tree buffer inputs over the 80 ps target at SS
     - 10, up to 98.1 ps
     - 18, up to 85.9 ps
   * - mean ``core_clk`` insertion SS / TT / FF
     - 345.2 / 269.1 / 225.4 ps
     - 343.2 / 268.8 / 226.1 ps
   * - skew, port skew (SS)
     - 94.3, 36.0 ps (port skew limit 49.9 ps)
     - 89.9, 37.9 ps
   * - power on the workload (SS)
     - 42.11 mW: internal 22.78, switching 3.10, leakage 1.22; SRAMs 32.01, clock network 4.01, registers 3.76, other logic 2.30, hold buffers 0.02
     - 42.20 mW: internal 22.86, switching 3.13, leakage 1.21; SRAMs 32.01, clock network 4.14, registers 3.78, other logic 2.26, hold buffers 0.01
   * - leakage at SS (target at most 1.118 mW)
     - 1.222 mW, missed: SRAMs 0.773, clock network 0.152, registers 0.057, other logic 0.237, hold buffers 0.004; standard cells RVT 0.132, LVT 0.218, SLVT 0.099
     - 1.213 mW, missed: SRAMs 0.773, clock network 0.162, registers 0.062, other logic 0.214, hold buffers 0.003; RVT 0.132, LVT 0.228, SLVT 0.079
   * - IR drop (VDD, VSS)
     - 1.87% (11.8 mV), 1.76% (11.1 mV)
     - 1.87% (11.8 mV), 1.76% (11.1 mV)
   * - worst signal slew, capacitance (SS)
     - 309.0 ps (limit 320), 13.4 fF (limit 23.04)
     - 319.2 ps, 15.9 fF
   * - router markers, DRC, LVS
     - 0; clean on the sampled windows (below); clean
     - 0; clean on 164 of 276 windows; clean
   * - utilization; standard cells RVT / LVT / SLVT
     - 62.0%; 71,976 / 6,731 / 1,201 (SLVT 1.50%)
     - 62.2%; 72,176 / 6,620 / 966 (SLVT 1.21%)
   * - cells after synthesis / routed
     - 75,827 / 79,908
     - 76,217 / 79,762
   * - wire length, vias
     - 655,003 um; 908,328
     - 655,126 um; 910,643
   * - interval, latency
     - 350, 379 cycles
     - 350, 379 cycles
   * - coverage, mutants
     - lines 99.6%, branches 99.3%; all 96.7%, control 90.0%
     - lines 99.6%, branches 99.3%; all 96.7%, control 95.0%

The RTL change adds two registers (``waiting_q`` of each stream), and
synthesis gives 390 fewer cells. Every figure that release 1.3 met is met
again: setup at SS at least +20 ps in both modes, hold above release 1.2's
at every corner (+24.1 / +12.3 / +6.2 ps), every clock-tree pin within 100
ps, the register clock pins within 57 ps at TT and the port skew within
49.9 ps. The leakage target stays missed (1.222 mW against 1.118 mW).

What moved with the new placement and tree, and was not looked into beyond
these figures:

- The worst clock-tree pin rose from 85.9 to 98.1 ps at SS, 1.9 ps under
  the limit: the input of a buffer of the sequencer's event-gate branch
  (``clkbuf_1_0_0_u_sequencer.event_clock_part60/A``). The next are a leaf
  under the sorter's result gate (96.9 ps) and the event gate's own buffer
  (89.9 ps). Fewer buffer inputs are over the 80 ps target (10 against 18).
- The register clock pins read 40.4 ps at TT, against 52.0 ps.
- The block holds 2,606 hold buffers against 2,027; the tree stage's hold
  repair inserted 2,216 of them. Hold at FF is +8.2 ps against +8.9 ps.
- The swap left 1,201 SLVT cells against 966 (1.50% of the standard cells
  against 1.21%), and their leakage rose from 0.079 to 0.099 mW.

Equal builds
============

r52, the clean rebuild of 096e05b in one uninterrupted run, gave **SIGNOFF
PASS** with the same 29 groups passed and the same groups not applicable as
r51, and all ten own checks passed, in 14,438 s (4.01 hours) at 8 threads,
with r51's sign-off, r53, the four DRC draws, two reads of r51's database
and a CI rehearsal beside it for part of the time. The
rebuild check found its seven views equal to the committed ones, and the
``runs/signoff.csv`` that it wrote equals r51's byte for byte. Each of the 94
figures of its sign-off report equals r51's but the RTL simulation's time.

- Equal byte for byte: the synthesis netlist and database, the floorplan,
  scan, slice, grid, placement and stitching databases, ``9_cts.odb``, the
  ECO's DEF and netlist (``12_eco.def``, ``12_eco.v``), ``final.def`` and
  ``final.v``, the views (abstract, netlist, both modes' SDC and the six
  timing models), the swap list and mode check, the final timing reports at
  SS, TT and FF, the clock-pin tables and report, the chain and slot tables,
  the route and congestion reports, and the routed picture and slew map.
- Different in their own bytes only: the databases from global route on
  (``10_grt.odb``, ``11_route.odb``, ``12_eco.odb``, ``final.odb``) differ
  from r51's in 1,552, 669, 766 and 766 bytes, while the DEF that
  OpenROAD writes from the global-route and the detailed-route pair is
  equal, as are the router's marker counts after each iteration and the
  DEF and netlist that the later stages write; the extracted parasitics
  differ in their date line; the GDS has the same 14,001,958 records, which
  differ only in the dates of the library's and 222 structures' begin
  records (read record by record); the ECO's report differs in the times of
  its route attempts and its list of nets only in their order, and the swap
  summary in its run time.

r52 took 38 s over the 4-hour aim of release 1.3's job (14,400 s). Its ECO
took 2,919 s and its swap stage 3,538 s, against r51's 3,571 s and 2,950 s,
each with other runs beside it for part of the time.

DRC coverage
============

``scripts/drc_windows.py`` on the four draws and r51's own sign-off output:

.. code-block:: text

   drc_s1: pass, 0 violations, 56 windows (56 new)
   drc_s2: pass, 0 violations, 56 windows (44 new)
   drc_s3: pass, 0 violations, 56 windows (31 new)
   drc_s4: pass, 0 violations, 56 windows (19 new)
   r51 (sign-off): pass, 0 violations, 56 windows (13 new)
   judged together: 163 of 276 windows (59.1%)

r53's own draw judged the same 56 windows as r51's, with no violation. The
draws took 646 to 746 s each at 4 threads, two at a time beside r52, after
r53 had ended.
