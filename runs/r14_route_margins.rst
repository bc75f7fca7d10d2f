=====================================================
r14: margins at global route, ECO passed through
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit a937c5c
with an empty build folder, at 8 threads. Against r12 it carries the changes
of r13: clock leaves split from 40 ps at SS, a setup margin of 30 ps and a
slew margin of 40% at global route, and an ECO stage that repairs and
reroutes only where its input has a miss.

The run stopped in ECO round 2 on a flow fault. Round 1 had found no miss
and passed the database on, but Tcl's ``file copy`` kept the old date of the
SPEF. Round 2 then found ``eco1.spef`` older than ``eco1.odb`` and stopped
(fixed in cb4ef44). The same clone was then moved to cb4ef44 and ``make
signoff`` (without ``--record``) run again by hand. Every stage up to
detailed route kept its output; the ECO, GDS, reports, views, sign-off
command and own checks ran anew. That second part is a preview, not a clean
run.

Stages of the clean part (s): synthesis 131, floorplan to grid 56,
placement and stitching 449, tree 219, global route 521, detailed route
1,686. Preview: ECO 188 (two rounds, both passed on), GDS 20, final reports
214, tree reports 70, congestion 15, views 174.

Global route (estimate), against r12:

.. code-block:: text

   r12  SS setup +1.1   SS hold 17.4  FF hold 8.1
   r14  SS setup +34.0  SS hold 20.0  FF hold 10.0
   setup repair at a 30 ps margin: 135 endpoints, 25 cells resized, 15 buffers
   design repair at a 40% slew margin: 485 nets over, 818 buffers on 436 nets, +0.9% area

Routed and extracted, ECO round 1 (``eco_1.txt``):

.. code-block:: text

   SS      setup         7.9          0.0        0      36142
   SS      hold          1.9          0.0        0      35063
   FF      setup       270.6          0.0        0      36142
   FF      hold          0.5          0.0        0      35063
   slew violations (SS/FF): 0, capacitance violations: 0
   router markers in the input: 0
   no setup, hold, slew or capacitance miss and no router marker: the database is passed on unchanged

Sign-off of the preview: **SIGNOFF FAIL**, 25 groups passing. Slack and
electrical failed only because the two pending rows of r12 had nothing left
under them ("remove the row"). Clocks failed on port skew:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.06785 ns (at most 0.0499),
             u_node_builder.g_node[1].quality_q[0]$_DFF_P_/CLK at 0.4182, mean 0.3504; 1 of 269 port registers over
   PASS  record       17 of 17 items passed (against r12's runs/signoff.csv)
   own checks: 6 passed, 0 open, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14 (preview sign-off)
   * - setup WNS ``func`` SS / TT / FF
     - -5.2 / +198.7 / +259.1 ps
     - +7.9 / +197.6 / +259.0 ps
   * - hold WNS SS / TT / FF
     - +9.4 / +9.5 / +4.1 ps
     - +1.9 / +2.0 / +0.5 ps
   * - signal slew
     - 15 pins over 320 ps
     - clean
   * - clock-pin slew at TT
     - 58.3 ps
     - 51.5 ps
   * - ``core_clk`` insertion SS / TT / FF
     - 344.7 / 256.2 / 207.0 ps
     - 350.4 / 260.5 / 210.7 ps
   * - skew, port skew (SS)
     - 93.6, 42.3 ps
     - 118.3, 67.9 ps
   * - hold buffers
     - 1,871
     - 1,821
   * - cells routed (no fill, no taps)
     - 78,480
     - 79,278
   * - utilization
     - 60.8%
     - 61.3%
   * - router markers, DRC, LVS, IR drop, power
     - 0, clean, clean, 1.87%, 42.6 mW
     - 0, clean, clean, 1.87%, 42.6 mW

Port skew. The late register is clocked through ``clock_split_86``, a BUFx4
under the leaf of ``g_node[1].node_clk`` that adds 48.5 ps at SS. Each split
adds a stage below its leaf. At 40 ps the tree split 39 leaves (r12: 8), and
one of them carries a port register. The threshold goes back to 50 ps
(commit 237cc41), which r12 showed with port skew 42.3 ps and clock-pin slew
58.3 ps at TT. Splitting at the leaf's own level, which would keep both the
stage count and the slew margin, is left open.

Runs stopped by hand in the same hour, all from a fresh clone with an empty
build folder:

* r15 (ffb0433, the changed nets routed first in the ECO): its stages equal
  r14's through global route. It was stopped in the ECO, which would have
  met the same fault.
* r16 (cb4ef44): stopped in global route once the preview showed that the
  pending rows had to go.
* r17 (5b3ddc3, pending rows removed): stopped in placement once the
  preview showed the port skew.
