=============================================================
r33 to r35: main's tree routed, inside the clock-path limit
=============================================================

Run r33 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 0a13a42 (the tree of run r30's record: upper buffers moved between
driver and sinks, branch buffers under wide gated branches, copies of long
upper buffers), next to the locked limits, with an empty build folder, at 8
threads. It was stopped by hand as its ECO stage began, so that the ECO
stage of commit cc9a86a, which holds every other wire as fixed, could run on
its routed database. Runs r34 and r35 went on in the same clone and build
folder after pulling the ECO commits, so every stage up to detailed route
was reused unchanged (its inputs' content had not changed).

* r34 pulled cc9a86a and ran ``make views clock_pins``. Both ECO rounds found
  no miss and passed the database on unchanged, with +12.1 ps of setup at
  SS, so the held route did not run. It was stopped in the views stage.
* r35 pulled aa6871d, whose ECO rounds also repair where setup or hold is
  inside the repair's margin, and ran ``make views clock_pins``.

None of the three is a sign-off run: the sign-off command ran only its
``clocks`` and ``slack`` groups, on r34's final database (``signoff run
--only clocks,slack`` with its own output folder).

Stages of r33
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to stitching
     - 1,344
     -
   * - clock tree and repair
     - 430
     - 42 nets split into 62 copies, 273 upper-buffer moves, 161 branch buffers; gated branches within 31.0 ps of the free mean (339.9 ps)
   * - global route and repair
     - 1,569
     - SS setup +31.3 ps, SS hold +25.2 ps, FF hold +10.0 ps
   * - detailed route
     - 9,834
     - markers 44,772, 9,125, 7,142, 380, 71, 20, 6, 6, then 0 after iteration 8

The route took more than twice r29's 4,485 s at the same thread count. r29
ran on the machine that was replaced during r32, but the machines route at
about the same speed (run r40), and the time comes from the tree's wire rule
(runs r41 and r42). Every stage up to global route gave the figures of run r32, and
the tree stage a database byte for byte equal to r32's.

The routed tree
===============

The clock pins below were read on r33's routed database with the flow's own
scripts (``flow/timing_report.tcl`` for the extraction, ``flow/clock_pins.tcl``
in ``func``), in a scratch build folder, before the ECO. r34's ECO left that
database unchanged but for fill.

.. code-block:: text

   corner  tree buffer inputs (limit 100)                      clock gates  registers  SRAM clock pins
   SS      94.6 ps  clkbuf_1_0_0_u_sorter.result_clk_part41/A   26.7 ps      60.5 ps    31.6 ps
   TT      93.0 ps  same pin                                    23.3 ps      50.2 ps    24.4 ps
   FF      95.7 ps  same pin                                    23.1 ps      45.8 ps    20.9 ps

   tree pins over 80 ps: 8 at SS, 3 at TT, 5 at FF, all buffer inputs
   register clock pins over 57 ps at TT: none

r35's ``make clock_pins`` on its final database read the same worst pins in
``func`` and ``shift``, and the own check passed on its tables:

.. code-block:: text

   shift  FF        95.7   100.0     4.3     0  clkbuf_1_0_0_u_sorter.result_clk_part41/A
   clock_transition: PASS, 13299 pins in 2 modes at 3 corners within their clock-path limits

Every pin is inside the 100 ps limit at each corner, and the register pins
meet the 57 ps target at TT, with 6.8 ps to spare. The 80 ps target at SS is
missed on eight buffer inputs: four under the sorter's result gate
(``clkbuf_1_0_0_u_sorter.result_clk``, two of its copies and
``clkbuf_1_1_0_u_sorter.result_clk``), two under node file gates and two
branch buffers (``clock_branch_73`` and ``clock_branch_75``).

The ``clocks`` and ``slack`` groups of the sign-off command passed on r34's
final database, with a port skew of 31.1 ps (limit 49.9 ps).

Figures beside release 1.1
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 route, r34 final database
     - r35 final database (after the ECO)
     - r29
     - Release 1.1 (r24)
   * - setup WNS ``func`` SS / TT / FF
     - +12.1 / +221.2 / +280.5 ps
     - +22.0 / +218.5 / +300.6 ps
     - +25.7 / +179.1 / +242.2 ps
     - +21.2 / +198.2 / +257.4 ps
   * - hold WNS SS / TT / FF
     - +24.1 / +12.3 / +5.6 ps
     - +24.1 / +12.3 / +6.2 ps
     - +20.6 / +13.7 / +5.9 ps
     - +11.0 / +12.4 / +6.1 ps
   * - hold buffers in the final database
     - 2,052
     - 2,053
     - 2,164
     - 1,874
   * - mean ``core_clk`` insertion SS / TT / FF
     - 330.0 / 258.3 / 217.3 ps
     - 330.0 ps at SS
     - 340.8 / 268.5 / 227.1 ps
     - 344.5 / 256.2 / 207.1 ps
   * - skew, port skew (SS)
     - 90.1, 31.1 ps
     - not read
     - 85.8, 38.2 ps
     - 93.3, 42.7 ps
   * - worst register clock pin at TT (target 57 ps)
     - 50.2 ps
     - 50.2 ps (the ECO rerouted no clock net)
     - 51.3 ps
     - 59.9 ps
   * - worst tree buffer input SS / TT / FF (limit 100 ps)
     - 94.6 / 93.0 / 95.7 ps
     - 94.6 / 93.0 / 95.7 ps
     - 150.7 / 151.8 / 158.7 ps
     - 121.3 / 111.6 / 107.8 ps

The figures rest on the typical-only SRAM views and are estimates. r35's
are the flow's final timing report, in ``func``. Before the ECO, setup at SS
was 9.1 ps below release 1.1's, on three endpoints of the edge gather and the
node file (+12.1, +18.5 and +19.2 ps; every other endpoint was over +21.2 ps),
and the ECO of r35 repaired them. After it, hold at TT is 0.1 ps below
release 1.1's, as it was before the ECO; every other slack is at or above
release 1.1's. The hold-buffer count is 179 over release 1.1's and 111 under
r29's. The clock power was not read, since the power group did not run.

ECO
===

The ECO stage of cc9a86a holds every wire that it does not reroute: before
the route, each such net's wire is encoded again with the wire type FIXED,
and after it with ROUTED. The detailed router never rips up a fixed net,
reads its wire as an obstacle, and leaves it in the database as it was (its
database reader and writer, and ``canRipup``, in OpenROAD's detailed
router). Making the held nets special does not serve: the router ignores a
special net's regular wire and destroys it when it writes the database back.
On ORFS's ``gcd`` design as a test vehicle (three edits of 8 to 20 buffers
and 8 to 20 resized cells, 31 to 79 nets rerouted), the held routes changed
no other net's wire and ended at 0 markers, and the same routes without
holding changed 1 to 4 other nets, clock nets among them.

On r33's route the ECO of cc9a86a found no miss (r34). The ECO of aa6871d
(r35) repaired the three setup endpoints under its 20 ps margin: one hold
buffer added and two cells resized, seven nets to reroute, 78,655 wires held
(99 s to encode them). Pin access took 394 s, and each iteration of the
router still walked the whole die: the first took 1,022 s and left 25
markers, the second cleared them.

.. code-block:: text

   before   SS setup +12.1 ps  u_edge_gather.message_pair_q[78]$_DFF_P_/D
            FF hold   +5.6 ps  u_edge_finder.test_same_q$_DFF_P_/SI
   after    SS setup +22.0 ps  u_mac_array.g_lane[24].result_q[1]$_SDFF_PP0_/D
            FF hold   +6.2 ps  u_edge_gather.adjacency_q[182]$_DFF_P_/D
   slack moves on untouched paths: SS setup -0.81 to +0.71 ps (35,182 paths), FF hold -0.32 to +0.32 ps (35,059)
   nets rerouted: 7; attempt 1: 2385 s, no marker left
   wires held as fixed during the route: 78655
   other nets whose wires the router changed: 0
   router markers left: 0; run time of the round: 2962 s

Round 2 found setup and hold outside the margins and passed the database on
unchanged. The ECO thus rerouted only its own seven nets, and setup at SS and
hold at FF end above release 1.1's (+21.2 and +6.1 ps). The new own check
``check_eco`` passes on r35's two round reports and fails on its bad input
(``tests/cases/eco_other_nets``, three nets reported as moved).

The round still takes 50 minutes for seven nets, nearly all of it in pin
access and in the two whole-die iterations, which the router runs whatever
the number of nets to route.

Not checked
===========

* The sign-off command ran only its ``clocks`` and ``slack`` groups; r33 to
  r35 are no sign-off runs. r35's views are committed for the rebuild check
  of the release run, and their read-back (own check ``check_views``) has
  not run on them.
* Power, IR drop, DRC and LVS were not run on this tree.
