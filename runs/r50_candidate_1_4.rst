===============================================
r50: main's candidate for release 1.4
===============================================

Run r50 built main's RTL with every clock gate of release 1.4 (commit
48b9166), the slot stage that places the lane gates (8732fed), the swap
stage with the slew margin (b3805e6) and the tree stage of e1b41d6, from an
empty build folder, at 8 threads: ``make grt cts_report congestion report
image`` on commit e1b41d6 and then ``make signoff`` on 2e5ccbf, which
changes no file that a stage reads. It is not a release run: the
release run builds the committed candidate again from a clean checkout in
one ``make signoff``, with these views committed.

The first tree of this RTL (the same build folder, before commit e1b41d6)
showed two faults, and the tree stage was changed and run again before
global route:

* Behind the lane gates, the nearest ungated leaf lay 98.6 and 144.6 um from
  the weight macros, so their SRAM clock buffers hung from nets that far
  away. Each SRAM clock buffer now hangs from the nearest of the nets two
  levels above an ungated leaf and the ungated nets into the clock gates. In
  r50 all six took a gate's input net, 5.7 to 35.5 um from the macro's clock
  pin.
* The builder left ``u_edge_finder.template_ce_q[0]`` alone on an upper
  net among six leaf buffers, at 117.6 ps of clock-pin slew at SS. The stage
  now moves such a register to the nearest leaf of its own branch (22.3 um
  away).

A first version of the second rule also counted the builder's dummy loads
as tree buffers and moved 1,302 registers; that tree was stopped before
global route and is not part of r50.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - r50 (s)
     - r47 (s)
     - Result
   * - synthesis to stitching
     - 1,066
     - 901
     - 76,741 cells, 11,429 flip-flops, 205 clock gates; 48 lane gates in slots
   * - clock tree and repair
     - 350
     - 316
     - free mean 363.0 ps at SS, gate branches within 16.5 ps of it; 1,105 hold buffers
   * - global route and repair
     - 929
     - 789
     - no overflow; setup +24.9 ps at SS, hold +4.3 ps at FF; 207 hold buffers
   * - detailed route
     - 2,515
     - 1,990
     - markers 33,722, 6,384, then down to 0; a CI rehearsal ran beside it
   * - ECO, two rounds
     - 3,831
     - 3,222
     - round 1: 14 cells added, 9 resized, 48 nets rerouted in two attempts; round 2: 1 resized, 4 nets rerouted; no other net changed
   * - threshold-voltage swap
     - 3,034
     - 3,434
     - 67,971 LVT and 3,749 SLVT cells to RVT, 780 SLVT to LVT; passes 2 and 3 took 7 s; worst signal slew 283.9 ps (274.4 before)
   * - GDS, final reports, clock pins
     - 749
     - 634
     -
   * - views
     - 1,528
     - 1,180
     - not committed
   * - sign-off command and own checks
     - 2,535
     - 2,265
     - SIGNOFF FAIL: ``clocks``, ``rebuilt``, ``record``; own checks 9 of 10, ``check_clock_transition`` failed

``make signoff`` took 14,204 s from the start of detailed route, and the
stages before it 3,045 s, so the build took about 4.8 hours with a CI
rehearsal, the helpers' runs and two DRC draws beside it. The map of the
register clock pins' slew at TT is ``runs/r50_clock_slew_TT.png``.

Sign-off
========

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 722 s
         fail slew/func/TT: 67.051 ps (at most 60), u_weight_fetch.g_macro[0].word_q[4]$_DFF_P_/CLK; 4 of 11429 pins over
   FAIL  record       14 of 17 items passed, 0 s
         fail power_mw: 39.861, recorded as 42.202 (within 0.844)
   SIGNOFF FAIL gnf_engine (not signed off): 27 passed; failed: clocks, rebuilt, record

``rebuilt`` and ``record`` compare with release 1.3's views and figures and
must fail here. Of the own checks, ``check_clock_transition`` failed on the
tree buffer inputs over 100 ps (worst 120.2 ps at SS); the other nine passed, ``check_views`` (the read-back of r50's own
views), ``check_vt_swap`` with the new slew-margin rule, ``check_eco`` and
``check_slots`` with the lane gates among them. Setup at SS is +20.0 ps in ``func`` and +162.2 ps in
``shift``; hold is +13.1, +19.0 and +9.8 ps at SS, TT and FF; port skew
25.9 ps; power 39.86 mW and leakage 1.288 mW at SS; IR drop 1.86%; mutants
96.7% of all and 90.0% of control, with a new survivor that the test plan
explains.

Clock tree
==========

.. code-block:: text

   kind              pins      SS      TT      FF  worst pin at TT
   buffer            2171   120.2   116.1   116.9  clkbuf_3_0_0_u_node_file.g_group\[0\].g_node\[2\].s_clock/A
   clock_gate         205    25.7    22.8    22.7  u_stub_input_endcap.g_entry\[8\].u_gate.u_icg/CLK
   sram_clock_pin       6    31.4    24.4    20.9  u_weight_fetch.u_weight1.u_macro/clk
   register         11429    77.1    67.0    63.0  u_weight_fetch.g_macro\[0\].word_q\[4\]$_DFF_P_/CLK

Eleven buffer inputs read over 100 ps at SS and 26 over 80 ps. Each sits on
the net of the BUFx24 that a clock gate drives: behind node 2's sum gate it
drives eight BUFx24 over 21 by 84 um, behind the sorter's result gate 13
over 96 by 33 um, behind the sequencer's event gate seven over 93 by 34 um.
The stage does not copy a buffer that a gate drives, so the long upper nets
below it are split into copies that all hang on that one net. The release
1.3 tree had the same rule and read 85.9 ps; with 104 more gates placed by
the placer, these branches now spread further.

Power
=====

``make window_power``'s commands run by hand on r50's build beside the
sign-off command (whole simulation 39.855 mW, against the sign-off's
39.861 mW):

.. list-table::
   :header-rows: 1

   * - Kind (mW at SS)
     - r50 whole
     - r50 window
     - r47 whole
     - r47 window
   * - registers
     - 1.373
     - 3.217
     - 3.773
     - 4.637
   * - clock buffers above the leaves
     - 2.749
     - 3.254
     - 2.046
     - 2.071
   * - clock leaf buffers
     - 1.144
     - 2.583
     - 1.869
     - 1.964
   * - clock gates
     - 0.128
     - 0.187
     - 0.046
     - 0.048
   * - clock network in all
     - 4.202
     - 6.285
     - 4.136
     - 4.262
   * - hold buffers
     - 0.009
     - 0.021
     - 0.012
     - 0.024
   * - other logic
     - 2.258
     - 5.870
     - 2.257
     - 5.881
   * - standard cells
     - 7.842
     - 15.393
     - 10.177
     - 14.804
   * - leakage
     - 1.284
     - 1.250
     - 1.212
     - 1.195

The lanes, the node file's operands and the lane settings are enabled 24.0%
of the whole simulation and 67.1% of the event window; the gather's
messages 8.9% and 24.6% (``scripts/gate_duty.py``). Over the window the
registers save 1.42 mW and the clock network costs 2.02 mW more: 803
buffers above the leaves against 517, with the BUFx24 beside each new gate
and the delay buffers that balance the early lane branches, which toggle on
every edge, and 1,360 leaf buffers against 1,138, many of them BUFx24 under
a gate. The next attempt should let a lane gate drive its leaves without a
BUFx24 of its own and balance it without delay buffers on the free clock.

Synthesis merged every copy of the step valid (the lane clusters' three
stages and the node file's two) into the sequencer's ``stage_valid_q``
flip-flops, so one register drives the gates across the array. Setup met
anyway, but the copies need a keep in synthesis.

DRC draws ``--seed`` 1 and 2 on r50's GDS (``--only drc``, each with its own
output folder) passed. Not run: the window power through ``make`` and a
second build to show that r50 repeats.
