=====================================================
r40 to r42: why release 1.2 takes 2.6 hours to route
=====================================================

Release 1.2's clean run r37 spent 9,408 s in detailed route, against 1,720 s
for release 1.1 in run r24. The cause was read in three runs of
``flow/route_read.tcl``, which routes a global-routed database with the
settings of ``flow/route.tcl`` and writes the router's markers and the routed
DEF. It writes no database and is not a stage of the flow.

* r40: release 1.1 (commit 20348ca) built again to global route in a clone of
  its own (``make grt``, 8 threads), then routed whole at 8 threads on this
  machine.
* r41: iteration 0 of r37's global routes, with the tree's rule (6 threads).
* r42: iteration 0 of r37's global routes with the rule taken off every net
  (``ROUTE_READ_RULES=none``, 4 threads). Nothing else differs from r41: the
  same tree, placement and guides.

Other runs shared the machine during all three, so their elapsed times are
upper bounds. r42 went on into iteration 1 and was stopped there.

The machine
===========

r40's detailed route took 1,821 s and ended at 0 markers after the same
marker counts as r24 (32,702, 6,334, 4,895, 219, 4, 3, 3, 0), against r24's
1,720 s on the machine that was replaced during run r32. The two machines
route this block at about the same speed, so the machine does not explain
release 1.2's time.

This corrects two records. The README said that r29's tree took 4,485 s "on
an earlier machine", which is true but suggested that the machine explains
the gap; r33's record said that r33 took more than twice r29's time "at the
same thread count on this machine", but r29 ran on the machine before this
one. Both now read as here.

Iterations
==========

.. list-table::
   :header-rows: 1

   * - Iteration
     - Release 1.1 (r40): markers after
     - Elapsed
     - CPU
     - Release 1.2 (r37): markers after
     - Elapsed
     - CPU
   * - pin access
     -
     - 2:48
     - 0:22:22
     -
     - 4:38
     - 0:36:50
   * - 0
     - 32,702
     - 8:01
     - 1:00:31
     - 44,772
     - 26:14
     - 3:23:13
   * - 1
     - 6,334
     - 7:33
     - 0:53:32
     - 9,125
     - 32:40
     - 4:14:02
   * - 2
     - 4,895
     - 8:57
     - 0:43:35
     - 7,142
     - 28:57
     - 3:44:15
   * - 3
     - 219
     - 4:12
     - 0:18:18
     - 380
     - 17:51
     - 2:16:32
   * - 4
     - 4
     - 0:48
     - 0:02:46
     - 71
     - 6:11
     - 0:43:58
   * - 5 to 7 (guide tiles)
     - 3, 3, then 0 after the stubborn-tile iteration 7
     - 1:41
     -
     - 20, 6, 6
     - 23:20
     -
   * - 8 (stubborn tiles)
     -
     -
     -
     - 0
     - 15:41
     - 2:00:20
   * - whole detailed route
     -
     - 30:21
     - 3:01:37
     -
     - 2:31:02
     - 16:54:32

Every iteration of release 1.2 takes three to four times release 1.1's CPU
time, although it starts from only 1.37 times as many markers, and the late
iterations that work on a few tiles at a time (5 and 8) take 20 and 16
minutes on 20 and 6 markers.

Markers at iteration 0
======================

Release 1.2's tree gives its upper nets twice the spacing on M4 to M7
(``clock_double``, set at the end of ``flow/cts.tcl`` on 622 nets, the root
nets and every tree net that drives no register or SRAM). Release 1.1 has no
rule. The markers after iteration 0, from the router's own table:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.1 (r40)
     - Release 1.2 (r37 and r41)
     - Release 1.2, rule taken off (r42)
   * - M1, V1, V2
     - 315
     - 338
     - 306
   * - M2
     - 20,634
     - 22,953
     - 21,162
   * - M3
     - 7,935
     - 9,901
     - 8,065
   * - M4
     - 2,895
     - 7,166
     - 2,998
   * - M5
     - 312
     - 2,059
     - 245
   * - M6, M7
     - 113
     - 442
     - 91
   * - V3 to V6 (cut spacing and cut shorts)
     - 498
     - 1,913
     - 435
   * - all
     - 32,702
     - 44,772
     - 33,302
   * - CPU time of iteration 0
     - 1:00:31 (8 threads)
     - 3:23:13 (8 threads, r37); 2:22:15 (6 threads, r41)
     - 1:06:08 (4 threads)

Of the 12,070 markers that release 1.2 adds, 7,762 are on M4 to M7 and
their vias, the layers of the rule. Metal spacing, end-of-line and cut
spacing markers grow most there (M5: 764 metal spacing markers against 16).
With the rule taken off, the same tree and guides give release 1.1's
markers layer by layer and release 1.1's CPU time for the iteration.

In r41's marker report (``scripts/route_markers.py``), 11.4% of the markers
name a ruled net and 3.1% more lie within 0.1 um of a ruled net's wire on the
same layer. The report holds 37,840 of the 44,772 markers, because the
router writes at most 10,000 of one kind (end-of-line keep-out, mostly on
M2). The rule's cost is therefore not only its own markers: each worker that
holds a ruled net searches and checks at the doubled spacing, and iteration 0
of r41 took 2.1 times r42's CPU time for the same nets.

Cause
=====

The double-spacing rule on the 622 upper tree nets makes every router
iteration about three times slower and adds a quarter more markers, most of
them on M4 to M7. The machine is not the cause. r29's tree (4,485 s) already
had the rule. The tree stage after it (runs r30 to r32) added branch buffers
and copies above the leaves, whose nets all take the rule, which brought the
ruled nets to 622; r29's count was not recorded.

The fix at the cause is to drop or narrow the rule. It goes in only if the
tree's figures hold without it (run r46 in the README).
