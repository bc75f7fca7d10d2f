==========================================
r12: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran uninterrupted in a fresh clone of
commit 2a8133d with an empty build folder, at 8 threads, with nothing started
by hand. It carries every fix of runs r10 and r11's analysis: no rows between
the weight macros, the SRAM clocks one tree level early on BUFx12f, far leaf
buffers moved and spread leaves split, hold repair after the last design
repair, the gather's source selects in the node file, the scan controls
without outside delay in the flow SDC, and the new ECO stage. The commits
after 2a8133d change documents and run records only.

Verdict: **SIGNOFF FAIL**, 25 groups passing, two failing (slack and
electrical). All six own checks passed on its routed database.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_node_file.s_q[648]$_DFF_P_/SI 0.3243 ns (at most 0.32)
        fail slew/func/FF: 14 pins over; worst _072895_/A 0.3255 ns (at most 0.32), _072898_/A 0.3255 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.005163 ns (at least 0), u_edge_gather.source1_q[1]$_SDFF_PP0_/QN
             to u_edge_gather.message_pair_q[19]$_DFF_P_/D; 2 of 23553 endpoints miss, by 0.008297 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL gnf_engine (not signed off): 25 passed; failed: slack, electrical;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own checks: 6 passed, 0 open, 0 failed

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 159
     - 76,217 cells, 11,352 flip-flops
   * - floorplan, scan swap, slices, grid
     - 75
     - 55.8% at floorplan; 5,384 slotted registers
   * - global and detailed placement, stitching
     - 662
     -
   * - clock tree and repair
     - 317
     - 1,637 hold buffers; 152 leaves moved, 8 split with 23 buffers; setup +6.4 ps, hold +5.6 ps (flow SDC); worst clock-pin slew 51.5 ps at SS (estimate)
   * - global route and repair
     - 568
     - no overflow; SS setup +1.1 ps, FF hold +8.1 ps
   * - detailed route
     - 1,894
     - 0 markers
   * - ECO
     - 1,926
     - SS setup -18.6 to -5.2 ps, FF hold +4.9 to +4.1 ps; 13 cells resized, none added; whole block rerouted, 0 markers
   * - GDS, final reports, tree reports, congestion map, views
     - 537
     -
   * - sign-off command and own checks
     - about 1,900
     -

Figures
=======

.. list-table::
   :header-rows: 1

   * - Class
     - r08
     - r12
   * - setup WNS, ``func``, SS / TT / FF
     - -32.3 / met / met ps
     - -5.2 / +198.7 / +259.1 ps
   * - hold WNS, ``func``, SS / TT / FF
     - met / -7.7 / -19.7 ps
     - +9.4 / +9.5 / +4.1 ps
   * - ``shift`` mode
     - setup met, hold as ``func``
     - met at every corner
   * - clock-pin slew at TT (registers)
     - 61.8 ps, 10 pins over 60
     - 58.3 ps, none over
   * - mean insertion ``core_clk`` SS / TT / FF
     - 340.5 ps at SS
     - 344.7 / 256.2 / 207.0 ps
   * - skew, port skew (SS)
     - 84.2, 31.1 ps
     - 93.6, 42.3 ps
   * - hold buffers
     - 3,889
     - 1,871
   * - router markers, DRC, LVS
     - 6; 2 M4.AUX.3; 2 shorts
     - 0; clean; clean
   * - signal slew and capacitance
     - clean
     - slew 324.3 ps at SS (1 pin) and 325.5 ps at FF (14 pins) against 320
   * - IR drop
     - 1.87%
     - 1.87% (11.8 mV)
   * - power on the workload
     - 42.7 mW
     - 42.6 mW
   * - utilization
     - 61.5%
     - 60.8%
   * - SLVT share
     - 6.82%
     - 6.72% (5,275 of 78,480 cells)
   * - cells after synthesis / routed
     - 76,217 / 
     - 76,217 / 78,480
   * - wire length
     -
     - 653,590 um

The SRAM figures rest on the typical-only fakeram7 views and are estimates.

Causes of what is left
======================

Setup. The ECO repaired the 11 endpoints by resizing 13 cells
to +5 ps on the routed estimate, and then routed the whole block again from
its guides. The new routes cost the gather path about 10 ps, so two endpoints
ended at -5.2 ps (the gather, ``source1_q[1]`` to ``message_pair_q[19]``) and
-3.1 ps (a lane result register). On the r10 database the same stage gained
instead (-18.9 to +6.6 ps). The ECO's setup margin of 5 ps is smaller than
what a full reroute moves, and the stage does not check after the reroute.

Signal slew. The full reroute lengthened a few nets by enough to pass 320 ps
(by 4.3 and 5.5 ps), and the ECO runs no design repair after it, while global
route repaired slew with a 25 ps margin on estimated wires.
(Corrected by run r13: the routed database held 10 slew misses before the
ECO already, on wide high-fanout nets that routed mostly on M2 and M3 and
read about a quarter over the global route's estimate; the reroute took them
to 15.)

Both go back to the ECO stage: the next pass repairs with a setup margin of
about 20 ps and a design repair, and repeats repair and reroute once if the
extraction after the reroute still misses.

Congestion between the weight macros
====================================

.. image:: r12_congestion_weights.png
   :alt: guide demand between the weight macros, r12

.. code-block:: text

   window x 149.91 to 229.71 um, y 34.77 to 80.37 um, cells of 0.57 x 0.57 um
   layer  cells used  over 90%  over 100%  worst demand/capacity
   M2           7965      1369       1035                   2.15
   M3           6497      1730       1179                   1.63
   M4           7231       745        122                   1.68
   M5           5110       421         91                   1.39
   M6           7368       399         17                   1.32
   M7           2081        14          0                   0.92

Against r08 (2,502, 1,743, 867, 196, 236 and 8 cells over capacity on M2 to
M7, run r10 gives the method), the gap is a routing channel, and global and
detailed route ran without the stall and the markers of r08.

Not checked here: the views' read-back (run r09 read the r08 views), and
``lock``, which the clone outside the project's own folder cannot compare.

With the two rows now in ``signoff/pending``, ``signoff run --only
slack,electrical`` on the r12 database reports both groups OPEN.
