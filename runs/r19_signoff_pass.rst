=====================================================
r19: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran uninterrupted in a fresh clone of
commit d72919f with an empty build folder, at 8 threads, with nothing started
by hand. Against r12 it carries: a setup margin of 30 ps and a slew margin of
40% at global route (r13, r14), clock leaves split from 50 ps (r14), an ECO
stage whose rounds act only on a miss and route the whole block again after
a repair (r13, r18), and an empty ``signoff/pending``.

Verdict: **SIGNOFF PASS**, and all six own checks passed on its routed
database.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    6 of 6 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  parasitics   3 of 3 items passed, 312 s
   PASS  electrical   13 of 13 items passed, 312 s
   PASS  corners      11 of 11 items passed, 313 s
   PASS  slack        42 of 42 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  rtl          7 of 7 items passed, 700 s
   PASS  constrained  19 of 19 items passed, 736 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  exceptions   3 of 3 items passed, 736 s
   PASS  sdc          21 of 21 items passed, 737 s
   PASS  bench        12 of 12 items passed, 841 s
   PASS  macros       15 of 15 items passed, 841 s
   PASS  power        4 of 4 items passed, 872 s
   PASS  routing      6 of 6 items passed, 951 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  gatesim      16 of 16 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1318 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnf_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own checks: 6 passed, 0 open, 0 failed

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 123
     - 76,217 cells, 11,352 flip-flops
   * - floorplan, scan swap, slices, grid
     - 50
     - 55.8% at floorplan; 5,384 slotted registers
   * - global and detailed placement, stitching
     - 426
     -
   * - clock tree and repair
     - 206
     - 152 leaves moved, 8 split with 23 buffers
   * - global route and repair
     - 554
     - no overflow; SS setup +26.9 ps, SS hold +17.4 ps, FF hold +8.1 ps (estimate)
   * - detailed route
     - 1,681
     - 0 markers
   * - ECO, two rounds
     - 2,118
     - round 1: SS setup -0.2 to +21.2 ps, FF hold +4.6 to +6.1 ps; 3 cells resized, 6 hold buffers; whole block rerouted, 0 markers. Round 2: no miss, passed on
   * - GDS, final reports, tree reports, congestion map, views
     - 515
     -
   * - sign-off command and own checks
     - about 1,447 (views done at 00:10:05, run ended at 00:34:12; the whole run took 7,127 s)
     -

Figures
=======

.. list-table::
   :header-rows: 1

   * - Class
     - r08
     - r12
     - r19
   * - setup WNS ``func`` SS / TT / FF
     - -32.3 / met / met ps
     - -5.2 / +198.7 / +259.1 ps
     - +21.2 / +198.2 / +257.4 ps
   * - hold WNS SS / TT / FF (both modes)
     - met / -7.7 / -19.7 ps
     - +9.4 / +9.5 / +4.1 ps
     - +11.0 / +12.4 / +6.1 ps
   * - ``shift`` setup at SS
     - met
     - met
     - +237.5 ps
   * - clock-pin slew at TT (registers)
     - 61.8 ps, 10 pins over 60
     - 58.3 ps
     - 59.9 ps
   * - mean insertion ``core_clk`` SS / TT / FF
     - 340.5 ps at SS
     - 344.7 / 256.2 / 207.0 ps
     - 344.5 / 256.2 / 207.1 ps
   * - skew, port skew (SS)
     - 84.2, 31.1 ps
     - 93.6, 42.3 ps
     - 93.3, 42.7 ps
   * - hold buffers
     - 3,889
     - 1,871
     - 1,874
   * - router markers, DRC, LVS
     - 6; 2 M4.AUX.3; 2 shorts
     - 0; clean; clean
     - 0; clean; clean
   * - signal slew and capacitance
     - clean
     - 15 pins over 320 ps
     - clean (worst slew 269.3 ps at SS)
   * - IR drop (VDD)
     - 1.87%
     - 1.87%
     - 1.87% (11.8 mV)
   * - power on the workload
     - 42.7 mW
     - 42.6 mW
     - 42.6 mW
   * - utilization
     - 61.5%
     - 60.8%
     - 61.3%
   * - SLVT share
     - 6.82%
     - 6.72%
     - 6.87% (5,448 of 79,273 cells)
   * - cells after synthesis / routed
     - 76,217 /
     - 76,217 / 78,480
     - 76,217 / 79,273
   * - wire length
     -
     - 653,590 um
     - 654,516 um

The SRAM figures rest on the typical-only fakeram7 views and are estimates.

Margins and what they rest on
=============================

* The clock-pin slew at TT passes with 0.1 ps of margin (59.9 ps at
  ``u_node_builder.g_node[8].quality_q[2]``). Splitting leaves from 40 ps gave
  51.5 ps in r14, but each split adds a stage under its leaf, and a port
  register behind one broke the port skew. A split at the leaf's own level is
  not built.
* The ECO's whole-block reroute moved setup from the repair's estimate of
  +29.2 ps to +21.2 ps. The same stage on the same input, run separately at
  8 threads, gave the same figures, and so did the r18 clone carried on to
  d72919f.
* Hold at FF is +6.1 ps. Hold inside a block can read a few picoseconds worse
  in flat timing at the chip, which the integration notes say.

Worst paths and congestion
==========================

From the final timing reports of the flow (``final_setup_paths_SS.txt``,
``final_hold_paths_FF.txt``), which agree with sign-off's figures:

.. code-block:: text

   setup, SS, core_clk: u_node_file.group_q[1] -> u_node_file.slot_raw_q[33]          +21.2 ps
   hold, FF:            u_stub_input_endcap.queue_word[17]
                        -> u_node_builder.g_stream[1].buffer_write_data_q[17]          +6.1 ps

Guide demand at global route (``congestion.txt``), over the die and between
the weight macros:

.. code-block:: text

   window x 0.00 to 229.71 um, y 0.00 to 115.14 um, cells of 0.57 x 0.57 um
   layer  cells used  over 90%  over 100%  worst demand/capacity
   M2          61495     17359      13628                   2.44
   M3          60018     11945       8504                   1.78
   M4          54474      2444       1002                   1.68
   M5          34326      1043        276                   1.78
   M6          47548       982         84                   1.58
   M7           5919        46          1                   1.05
   window x 149.91 to 229.71 um, y 34.77 to 80.37 um, cells of 0.57 x 0.57 um
   layer  cells used  over 90%  over 100%  worst demand/capacity
   M2           7913      1422       1091                   2.22
   M3           6494      1774       1218                   1.63
   M4           7154       486        108                   1.68
   M5           5154       455         80                   1.39
   M6           7532       272         10                   1.32
   M7           2008        14          0                   0.92

.. image:: r19_congestion_weights.png
   :alt: guide demand between the weight macros, r19

Read-back of the views
======================

``scripts/readback_views.py`` on r19's own views, GDS, database and SPEF at
SS and FF. The lines below are the failing groups, the insertion and the
summary. Their columns are the ports, clock, bits, then the setup or late
clock to output of the database and of the view, the hold or early clock to
output of each, and the worst difference in ps.

.. code-block:: text

   signal pins 396; supply shapes on M9: LEF 126, GDS 126; die 229.5 x 114.75 um; obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, SLVTN, SLVTP
   Ports at SS:
   ahb_hrdata             fab_clk    32         299.9    299.6         211.5    225.0       1.75  MISMATCH
   ahb_hresp              fab_clk     1         295.9    293.3         284.9    292.2       2.65  MISMATCH
   candidate*_data        core_clk  192         558.7    558.3         386.1    406.6       1.50  MISMATCH
   core_clk               insertion at the registers 243.848 to 383.625 ps (view 243.8 to 383.6), pin capacitance 18.5629 fF (view 18.5629)
   fab_clk                insertion at the registers 103.145 to 160.165 ps (view 103.1 to 160.2), pin capacitance 13.3082 fF (view 13.3082)
   Ports at FF:
   ahb_hrdata             fab_clk    32         166.5    166.2         123.3    129.2       1.61  MISMATCH
   ahb_hresp              fab_clk     1         178.4    174.8         172.1    173.6       3.68  MISMATCH
   candidate*_data        core_clk  192         332.6    332.3         235.1    244.8       1.36  MISMATCH
   core_clk               insertion at the registers 152.530 to 230.489 ps (view 152.5 to 230.5), pin capacitance 19.4769 fF (view 19.4769)
   fab_clk                insertion at the registers 69.091 to 102.940 ps (view 69.1 to 102.9), pin capacitance 14.2222 fF (view 14.2222)
   READBACK FAIL: 31 mismatches

The abstract equals the GDS (396 signal pins, 126 supply shapes on M9), and
every input, the insertion and the clock pin capacitance equal the routed
database. The outputs do not: the model's late clock to output is up to
3.7 ps short and its early clock to output up to 20.5 ps late, for the
reasons of r09. The read-back fails on those 31 output bits, which stay a
listed miss and are given as margins in the integration notes.

The views of r19 are byte for byte equal to those that the r18 clone built
after it was carried on to d72919f. They are committed in ``views/`` and named
under ``[[rebuilt]]``.
