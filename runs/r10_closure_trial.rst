=============================================
r10: closure trial with the fixes by cause
=============================================

The r08 misses were read by class (run r08 analysis), and every fix that the
causes justified went into one trial build: commit ac286ac with the changes
that commit c5bcd28 then made to the floorplan, bit slices, flow SDC, clock
tree and global route stages, except the split of spread clock leaves, which
was written after this run had passed its tree stage. It ran in a clone of
its own with an empty build folder, ``make route cts_report`` and then
``make final_report gds`` at 8 threads, followed by
``signoff run --only slack,clocks,routing,lvs,drc`` on its database.

Causes and fixes
================

.. list-table::
   :header-rows: 1

   * - Class
     - Cause in r08
     - Fix in this run
   * - routing
     - the 19 um gap between the weight macros had rows, and legalization put
       1,188 hold buffers and about 700 other cells there, beside both macros'
       corner pins and the candidate data crossing east
     - no rows in the gap, so it is a routing channel only
   * - hold
     - each SRAM clock buffer (BUFx4 on the 25 fF macro clock pin) sat at the
       leaf level and arrived 42 ps after the launching registers, so every
       macro input needed hold buffers against the macro's 50 ps hold time;
       the second design repair then split three repaired inputs
     - the SRAM clock buffer is a BUFx12f one level higher in the tree, since
       setup into and out of the macros had over 300 ps at SS; hold repair
       runs after the last design repair
   * - setup
     - the gather's source selects sat 59 um west of the node file and drove
       its multiplexers through a four-level buffer tree with a 53.7 um wire;
       the flow's free scan ports took the repair's effort (376 endpoints
       against sign-off's 6)
     - the eight selects are slotted in the middle of the node file; the flow
       SDC gives ``scan_en`` and ``scan_mode`` no outside delay
   * - clock-pin slew
     - leaf buffers of gated trees far from their registers
       (``u_sequencer.event_clock``)
     - leaf buffers outside their registers' box by more than 5 um are moved
       to the registers' middle

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - hold buffers after the tree
     - 3,585
     - 1,618
   * - global route, after repair (flow SDC)
     - SS setup -82.7 ps, FF hold -15.6 ps
     - SS setup +5.2 ps, SS hold +17.7 ps, FF hold +10.0 ps
   * - global route time
     - 14.5 min (870 s)
     - 9.9 min (591 s)
   * - detailed route
     - 89 min, 20 iterations, 6 markers
     - 34 min, 7 iterations, 0 markers
   * - setup, sign-off, SS ``func``
     - -32.3 ps, 6 endpoints
     - -18.9 ps, 9 endpoints, all ``source1_q[1]`` to ``message_pair_q``
   * - hold, sign-off, FF
     - -19.7 ps, 3 endpoints
     - -0.3 ps, 1 endpoint (stub buffer write data to ``phi_q``)
   * - hold, sign-off, TT
     - -7.7 ps
     - +8.8 ps
   * - clock-pin slew, TT
     - 61.8 ps, 10 pins
     - 106.8 ps, 27 pins
   * - mean latency, skew, port skew (SS)
     - 340.5, 84.2, 31.1 ps
     - 350.0, 81.7, 43.5 ps
   * - routing, DRC, LVS
     - 6 markers, 2 M4.AUX.3, 2 shorts
     - all clean
   * - wire length
     -
     - 652,531 um

.. code-block:: text

   OPEN  slack        39 of 42 items passed
        fail setup/func/SS: -0.018857 ns (at least 0), u_edge_gather.source1_q[1]$_SDFF_PP0_/QN
             to u_edge_gather.message_pair_q[68]$_DFF_P_/D; 9 of 23553 endpoints miss
        fail hold/func/FF: -0.000338 ns (at least 0), u_node_builder.g_stream[0].buffer_write_data_q[24]$_DFF_P_/QN
             to u_node_builder.g_node[3].phi_q[5]$_DFF_P_/D; 1 of 23471 endpoints miss
   OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 106.83 ps (at most 60), u_node_builder.g_node[14].quality_q[2]$_DFF_P_/CLK; 27 of 11352 pins over
   FAIL  routing      6 of 7 items passed   (only the r08 pending row, with nothing under it)
   FAIL  drc          3 of 4 items passed   (the same)
   FAIL  lvs          7 of 8 items passed   (the same)

Congestion between the weight macros
====================================

``flow/congestion.tcl`` counts, for each 0.57 um global-routing cell and
layer, the nets whose saved guides cover the cell, against the layer's tracks
across it less the 0.15 adjustment, and ``scripts/congestion_image.py`` draws
the highest layer's ratio (blue 0, green 0.5, yellow 0.8, red 1.0 and over).
Guides are wider than the wires that the router finally lays, so the ratios
overstate use everywhere. They serve to compare runs, not to predict
overflow, which global route reported as none in both runs. The window is
x 150 to 229.5 um, y 35 to 80 um: the weight macros above and below, the gap
between them in the middle, the lane array at the left and the candidate
column at the right.

.. list-table::
   :header-rows: 1

   * - Cells over capacity in the window
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - r08
     - 2,502
     - 1,743
     - 867
     - 196
     - 236
     - 8
   * - r10
     - 1,017
     - 1,168
     - 96
     - 87
     - 24
     - 0

.. image:: r08_congestion_weights.png
   :alt: guide demand between the weight macros, r08

.. image:: r10_congestion_weights.png
   :alt: guide demand between the weight macros, r10

In r08 the whole gap is over capacity. In r10 only a few horizontal tracks
along the upper macro's edge are, where the wires turn into the macro's corner
pins.

What this run left
==================

* Setup still misses by 18.9 ps on the same paths. The selects now sit in the
  node file, but the message registers and the adders before them stay up to
  100 um west of it, so the path still crosses the die twice (167 um for a
  start-to-end distance of 104 um).
* The leaf move did not cure the clock-pin slew. The worst pins hang on leaf
  nets whose registers spread along the north edge (``fab_clk``) and across
  the node builder, so moving the buffer does not shorten the wire. The tree
  stage of c5bcd28 splits such leaves instead, which read 51.5 ps worst at SS
  after the tree on this run's placement, against 109.4 ps here.
* One hold endpoint at FF (-0.3 ps) and the setup miss are left for the ECO
  stage on the routed database.

ECO stage on this database
==========================

The ECO stage was developed on this run's routed database (``11_route.odb``)
in a scratch folder, at 8 threads.

* A first form rerouted only the nets whose pins had changed (262 of them,
  with a 10 ps hold margin that added 92 hold buffers). Its detailed route
  stopped at 15 M2 shorts after 8 iterations, between new cells and wires
  of untouched nets, whose guides it had cleared so that the router would
  keep them. Rerouting the nets at those markers left 17. Both attempts were
  stopped.
* The stage of commit 2a8133d repairs with a 4 ps hold margin, then removes
  every signal wire and routes the whole block again from the guides that
  global route kept for the untouched nets and renewed for the changed ones.

.. code-block:: text

   before
   SS      setup       -18.9        -79.7        9      36142
   FF      hold         -0.3         -0.3        1      35063
   after
   SS      setup         6.6          0.0        0      36142
   SS      hold         18.0          0.0        0      35063
   FF      setup       270.1          0.0        0      36142
   FF      hold          4.7          0.0        0      35063
   cells added 1, resized 13, removed 0; 1 moved by legalization, at most 0.270 um
   router markers left: 0
   run time: 2268 s

Sign-off (``signoff run --only slack,clocks,routing,lvs,drc``) on the result,
streamed to GDS, agreed: setup +6.6 ps and hold +2.9 ps worst over modes and
corners, routing, DRC and LVS clean (only the stale r08 rows of
``signoff/pending`` failed, for having nothing under them), and the
clock-pin slew still 105.3 ps at TT on 30 pins, since this database predates
the leaf split.
