=============================================================
r22: the tree split at the leaf's own level (not released)
=============================================================

Release 1.0 signed off with 0.1 ps of margin at the worst register clock pin
(59.9 ps at TT against the limit of 60 ps). The specification's target for
release 1.1 was 57 ps, reached by a split at the leaf's own level that adds
no stage under the leaf, with port skew kept within 49.9 ps. This record
gives the trials at global route and the whole run r22. The change failed
the port skew limit and is not part of release 1.1, which keeps the tree of
release 1.0.

The change (commit ea6af07, ``flow/cts.tcl``): after the builder's tree and
the split under the leaf (over 50 ps), every leaf of registers whose worst
clock pin reads over 36 ps at SS on the placement estimate is split into
groups that span at most 20 um. The leaf buffer keeps the largest group at its
middle; each other group gets a buffer at its middle (its own master, or
BUFx4 or BUFx6f for groups of up to 4 or 8 registers) driven from the leaf
buffer's input net. The threshold comes from run r20: the estimate read a
leaf's routed slew at TT up to about 16 ps low (46.5 ps estimated, 59.9 ps
routed on the worst leaf), so 36 ps should route at about 52 ps at most.

Trials at global route
======================

Each trial started from r20's stitched database (``8_stitch.odb``) in a build
folder of its own and ran the tree stage and the global-route stage at 8
threads. Figures at global route are the stage's estimate after repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - New buffers
     - Gated branches, worst from the free mean
     - Hold buffers (tree + global route)
     - SS setup / hold, FF hold
     - Worst register clock pin, TT estimate
   * - r20 (no split at the leaf's level)
     - 0
     - 48.2 ps
     - 1,637 + 231 = 1,868
     - +26.9 / +17.4 / +8.1 ps
     - 59.8 ps
   * - leaves and the builder's delay buffers, groups of 20 um
     - stopped in repair
     - 108.9 ps
     - 
     - 
     - 
   * - leaves only, groups of 20 um (the change of r22)
     - 143 in 55 leaves
     - 63.8 ps
     - 1,727 + 192 = 1,919
     - +26.8 / +17.2 / +10.0 ps
     - 51.8 ps
   * - leaves only, two groups by 2-means
     - 55 in 55 leaves
     - 55.5 ps
     - 1,699 + 245 = 1,944
     - +29.7 / +16.7 / +9.9 ps
     - 51.7 ps

The first trial was stopped once its gated branch lay 108.9 ps from the free
mean, which the gate balancing could not bring back. The estimate of tree
buffer input slew at TT, at global route, read 110.5 ps in r20, 156.0 ps with
groups of 20 um and 140.2 ps with two groups: the new buffers sit on the
parent nets of the split leaves, and on the sorter's result tree that net
already drives several leaf buffers over a long wire. The layout picture of
the placed database does not change (placement is before the tree); the
slew map of r22's routed block (below) was read instead.

Run r22
=======

``make signoff SIGNOFF_ARGS=--record`` at commit dc103d8 (the change above
and the release 1.1 views and reports) in a clone with a build folder of its
own. Synthesis to stitching were taken unchanged from a copy of r20's build,
since none of their inputs had changed; every later stage ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - clock tree and repair
     - 215
     - 8 leaves split under the leaf (23 buffers), 55 at their own level (143 buffers)
   * - global route and repair
     - 516
     - SS setup +26.8 ps
   * - detailed route
     - 1,654
     - 0 markers
   * - ECO
     - 199
     - no miss and no marker: passed on unchanged, no reroute
   * - GDS, final and tree reports, congestion map, clock pins
     - 458
     -
   * - views
     - 910
     -

Figures of r22 against r20 (final reports and ``make clock_pins``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - setup WNS SS / TT / FF
     - +21.2 / +198.2 / +257.4 ps
     - +25.9 / +176.0 / +243.3 ps
   * - hold WNS SS / TT / FF
     - +11.0 / +12.4 / +6.1 ps
     - +16.2 / +9.2 / +3.3 ps
   * - hold buffers
     - 1,874
     - 1,919
   * - ``core_clk`` mean insertion SS / TT / FF
     - 344.5 / 256.2 / 207.1 ps
     - 350.5 / 260.9 / 211.1 ps
   * - worst register clock pin SS / TT / FF
     - 65.4 / 59.9 / 57.9 ps
     - 52.0 / 47.7 / 46.8 ps
   * - worst clock-gate clock pin, TT
     - 67.4 ps
     - 50.3 ps
   * - worst tree buffer input, TT
     - 111.6 ps
     - 149.7 ps (``clock_peer_96/A``, on the sorter's result tree)
   * - clock-tree pins over 60 ps at TT
     - 195
     - 351

The sign-off command gave SIGNOFF FAIL with 27 groups passed. It failed two
groups: ``rebuilt``, because commit dc103d8 holds no views to compare (they
were to come from this run), and ``clocks``, on port skew:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 673 s
         fail port_skew/func/SS/core_clk: 0.050972 ns (at most 0.0499), u_node_builder.g_node[1].quality_q[0]$_DFF_P_/CLK at 0.4015, mean 0.3505; 1 of 269 port registers over
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gnf_engine (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record

All seven own checks passed on r22's database, the read-back of its views
(``check_views``) among them: the late and early models bound r22's routed
block at SS, TT and FF.

The node builder's gated branches were already the latest in r20 (at the
tree stage their means lay 37 to 51 ps after the free mean at SS). The new buffers on the
parent nets of their split leaves made them about 14 ps later, and one of
their port registers crossed the limit by 1.1 ps. The split's own leaves were
not the cause: the whole branch moved.

The split also divides sparse leaves finely: a leaf of six registers of node
9 was split into six groups of one register each, since no two of them lie
within 20 um.

Conclusion
==========

The split at the leaf's own level meets the slew target with margin (47.7 ps
at TT) and improves setup, but it makes the gated branches behind it later,
and with them port skew, FF hold and the hold buffer count. Release 1.1
keeps the tree of release 1.0. A split that keeps those branches on time, or
a balance of the late gated branches against the free registers after the
split, is not built.

.. image:: r22_clock_slew_TT.png
   :alt: register clock-pin slew at TT over the die, run r22

The slew map of r22 (``scripts/clock_slew_image.py`` on its clock-pin table):
every register clock pin is under 50 ps at TT, and all but a few of node 0's
and node 2's registers at the north-west are under 40 ps.
