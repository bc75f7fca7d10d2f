====
Runs
====

Every run that decided something is listed here, failed ones too. Timing is
at SS 0.63 V 100 C with 5% OCV, 10% on the fakeram7 views and the SDC's
uncertainty. Figures that rest on the typical-only SRAM views are estimates.
Before the clock tree, clocks are ideal and wires are estimated from
placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01_first_synthesis`
     - cb96114
     - synthesis
     -
     -
     -
     -
     -
     - 9,513
   * - :doc:`r02_placement_routability`
     - work tree of 00:44, RTL between 2ce7f73 and c9badd6
     - detailed placement
     - -36.3
     - -387.9
     - 16.2
     - none in a trial global route
     -
     - 10,459
   * - :doc:`r03_placement_timing_driven`
     - cb96114
     - detailed placement
     - +21.2
     - 0
     - 17.5
     - none in a trial global route
     -
     - 10,475

   * - :doc:`r04_clock_tree_global_route`
     - RTL of cb96114; stage scripts committed with this record
     - global route
     - -171.6 (SS)
     - -1961.5
     - 10.6 (SS), 0.5 (FF)
     - 0
     -
     - 15,553 (design area)
   * - :doc:`r05_detailed_route`
     - RTL of cb96114; stage scripts committed with this record
     - detailed route, not converged
     -
     -
     -
     -
     - about 19,800 markers
     -

   * - :doc:`r06_first_signoff`
     - RTL of cb96114; stage scripts of this record's commit
     - detailed route, 3 iterations; GDS; sign-off run
     - -100.8 (SS)
     - -2205
     - -2.1 (FF)
     - 0
     - 18,755 router markers
     - 61.3% utilization

   * - :doc:`r07_pin_channels`
     - flow of da5d724 to the clock tree, tree and global route of 9b1983c
     - detailed route, converged
     - -69.1 (SS, flow constraints)
     - -4498.8
     - 5.4 (SS)
     - 0
     - 0 router markers
     - 15,575 (design area)

   * - :doc:`r08_clean_signoff`
     - 670d13a (synthesis to clock tree from the clean clone of 31a7b09, same inputs)
     - make signoff: GDS, sign-off run, own checks, views
     - -32.3 (SS, sign-off)
     - -125.7
     - -19.7 (FF)
     - 0
     - 6 router markers, 2 shorts
     - 61.5% utilization

   * - :doc:`r08_tree_and_paths`
     - r08 database, read with ``flow/analysis.tcl``
     - analysis only
     - -32.3 (SS)
     -
     - -19.7 (FF)
     -
     -
     -

   * - :doc:`r09_views_readback`
     - r08 database, views of dd54cee
     - hand-off views and their read-back
     -
     -
     -
     -
     -
     -

   * - :doc:`r10_closure_trial`
     - ac286ac with the stage changes of c5bcd28 but the leaf split
     - detailed route, converged; sign-off of slack, clocks, routing, DRC, LVS
     - -18.9 (SS, sign-off)
     - -79.7
     - -0.3 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 15,407 (design area)

   * - :doc:`r11_gather_slots`
     - c5bcd28 with the gather datapath slotted (described in the record)
     - global route; stopped in detailed route
     - +2.0 (SS, flow constraints)
     - 0
     - 8.7 (FF)
     - 0
     -
     -

   * - :doc:`r12_closing_attempt`
     - 2a8133d, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - make signoff: ECO, GDS, views, sign-off run, own checks
     - -5.2 (SS, sign-off)
     - -8.3
     - 4.1 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 60.8% utilization

   * - :doc:`r13_eco_trial`
     - 2986512 (clean run, stopped in detailed route); ECO trial on r12's routed database
     - global route; trial: one ECO round
     - +1.8 (SS, route estimate); trial -18.6 to -21.0 (SS, extracted)
     -
     - 10.0 (FF, route estimate)
     - 0
     - trial: 0 router markers
     -

   * - :doc:`r14_route_margins`
     - a937c5c, clean checkout, ``make signoff SIGNOFF_ARGS=--record``; then cb4ef44 by hand in the same clone (preview)
     - ECO round 2 (flow fault); preview: sign-off run and own checks
     - +7.9 (SS, sign-off)
     - 0
     - 0.5 (FF)
     - 0
     - 0 router markers, DRC and LVS clean; port skew 67.9 ps over 49.9
     - 61.3% utilization

   * - :doc:`r18_leaf_threshold_back`
     - 237cc41, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - ECO round 1 (DRT-1231 in the route of the changed nets)
     - -0.2 (SS, routed and extracted)
     - -0.2
     - 4.6 (FF)
     - 0
     - 0 router markers after detailed route
     -

   * - :doc:`r19_signoff_pass`
     - d72919f, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - make signoff: ECO, GDS, views, sign-off run (SIGNOFF PASS), own checks
     - +21.2 (SS, sign-off)
     - 0
     - 6.1 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 61.3% utilization

   * - :doc:`r20_release_1_0`
     - 4b4c84d, clean checkout, ``make signoff``
     - make signoff: every stage, views, sign-off run (SIGNOFF PASS, lock and rebuild checks passed), own checks; every figure equal to r19's
     - +21.2 (SS, sign-off)
     - 0
     - 6.1 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 61.3% utilization

   * - r21, in :doc:`r20_release_1_0`
     - 4b4c84d, r20's build
     - ``signoff run --release``: SIGNOFF PASS under the release bars
     - +21.2 (SS, sign-off)
     - 0
     - 6.1 (FF)
     - 0
     - DRC and LVS clean
     - 61.3% utilization

   * - :doc:`r22_tree_split_at_leaf_level`
     - dc103d8, stages to stitching from r20's build
     - make signoff: tree with leaves split at their own level; sign-off FAIL on port skew (51.0 ps, limit 49.9), not released
     - +25.9 (SS, flow)
     - 0
     - 3.3 (FF)
     - 0
     - 0 router markers
     - 61% utilization

   * - r23, in :doc:`r24_release_1_1`
     - 457b15e, a copy of r20's build
     - ``make views``: the release 1.1 views of release 1.0's layout
     -
     -
     -
     -
     -
     -

   * - :doc:`r24_release_1_1`
     - 20348ca, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - make signoff: every stage, clock pins, views, sign-off run (SIGNOFF PASS, lock and rebuild checks passed), own checks 7 of 7; every figure equal to r20's
     - +21.2 (SS, sign-off)
     - 0
     - 6.1 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 61.3% utilization

   * - r25, in :doc:`r24_release_1_1`
     - 20348ca, r24's build
     - ``signoff run --release``: SIGNOFF PASS under the release bars
     - +21.2 (SS, sign-off)
     - 0
     - 6.1 (FF)
     - 0
     - DRC and LVS clean
     - 61.3% utilization

   * - :doc:`r26_eco_changed_nets`
     - 853f5ae, on r24's routed database
     - ECO round 1 rerouting only the changed nets (19 nets, two attempts, one stopped on DRT-1231), round 2 unchanged
     - +31.8 (SS)
     - 0
     - 6.1 (FF)
     - 0
     - 0 router markers
     -

   * - :doc:`r27_tree_plans`
     - 19c8110 to f56f23d, from r24's stitched database
     - tree and global route, eleven plans
     - +19.6 to +33.7 (SS, estimate)
     - 0
     - 5.5 to 10.1 (FF, estimate)
     - one plan stopped in global route (GRT-0229)
     -
     -

   * - :doc:`r28_double_width_rule`
     - 73325e2, clean checkout, ``make signoff``
     - stopped in detailed route after three iterations (14,726 markers), with the rule at twice the width and spacing
     - +30.7 (SS, global-route estimate)
     - 0
     - 10.0 (FF, global-route estimate)
     - 0
     - 14,726 router markers
     -

   * - :doc:`r29_new_tree_routed`
     - 8fc4c88, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - sign-off: SIGNOFF FAIL on the rebuild check only; own check ``check_clock_transition`` failed (28 tree pins over 100 ps at SS, worst 150.7 ps)
     - +25.7 (SS)
     - 0
     - 5.9 (FF)
     - 0
     - 0 router markers; clean on its 56 windows
     - 11,089

   * - r30, in :doc:`r30_tree_copies`
     - 8e46e47, ``make signoff SIGNOFF_ARGS=--record``
     - stopped by hand in the first iteration of detailed route
     -
     -
     -
     -
     -
     -

   * - r31, in :doc:`r30_tree_copies`
     - trial of copies behind clock gates, tree stage
     - rejected at the tree stage: node builder branches 42 to 53 ps after the free mean
     -
     -
     -
     -
     -
     -

   * - r32, in :doc:`r30_tree_copies`
     - 0a13a42, ``make signoff SIGNOFF_ARGS=--record``
     - cut off in detailed route when the machine was replaced
     - +31.3 (SS, global-route estimate)
     - 0
     - 10.0 (FF, global-route estimate)
     -
     -
     -

   * - :doc:`r33_tree_routed`
     - 0a13a42, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - stopped by hand at the start of the ECO stage; every clock-tree pin within 100 ps in ``func`` (worst 95.7 ps at FF)
     - +12.1 (SS)
     - 0
     - 5.6 (FF)
     - 0
     - 0 router markers
     -

   * - r34, in :doc:`r33_tree_routed`
     - cc9a86a, on r33's build, ``make views clock_pins``
     - ECO passed the database on unchanged (no miss); stopped in the views stage; sign-off ``clocks`` and ``slack`` groups passed (port skew 31.1 ps)
     - +12.1 (SS)
     - 0
     - 5.6 (FF)
     - 0
     - 0 router markers
     -

   * - r35, in :doc:`r33_tree_routed`
     - aa6871d, on r33's build, ``make views clock_pins``
     - ECO round 1 rerouted 7 nets with every other wire held (no other wire changed), round 2 unchanged; views written and committed
     - +22.0 (SS)
     - 0
     - 6.2 (FF)
     -
     -
     -

   * - r36, in :doc:`r37_release_1_2`
     - 2c0d3c3, on r35's build (GDS by ``make gds`` at aa6871d)
     - ``signoff run`` and the own checks on r35's layout: every group passed but the record, which compared its figures with release 1.1's in ``runs/signoff.csv`` (cell area, power and wire length out of their bounds); own checks 9 of 9; DRC draws ``--seed`` 1 to 4 (164 of 276 windows judged with r36's own draw, no violation)
     - +22.0 (SS, sign-off)
     - 0
     - 6.2 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 62.4% utilization

   * - :doc:`r37_release_1_2`
     - 2c0d3c3, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - make signoff: every stage, clock pins, views, sign-off run (SIGNOFF PASS, lock and rebuild checks passed), own checks 9 of 9; every database equal to r33's and r35's; ECO rerouted 7 nets, no other wire changed; 20,942 s
     - +22.0 (SS, sign-off)
     - 0
     - 6.2 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 62.4% utilization

   * - r38, in :doc:`r37_release_1_2`
     - 2c0d3c3, r37's build
     - ``signoff run --release``: SIGNOFF PASS under the release bars, 30 groups, the record among them; 1,786 s
     - +22.0 (SS, sign-off)
     - 0
     - 6.2 (FF)
     - 0
     - DRC and LVS clean
     - 62.4% utilization

   * - r39, in :doc:`r39_vt_swap`
     - 5e76a9d on a copy of r37's build
     - ``make eco`` then ``make signoff``: ECO equal to r37's; threshold-voltage swap (72,323 cells to RVT); SIGNOFF FAIL on three slew limits at SS, the rebuild check (release 1.2's views) and the record; own checks 8 of 9 (check_floorplan did not yet take RVT scan flip-flops)
     - +20.0 (SS, sign-off)
     - 0
     - 8.9 (FF)
     - 0
     - DRC and LVS clean
     - 62.4% utilization
   * - :doc:`r40_route_time`
     - 20348ca, release 1.1 rebuilt to global route
     - ``flow/route_read.tcl`` at 8 threads: detailed route in 1,821 s (r24: 1,720 s), the same markers as r24
     -
     -
     -
     - 0 markers
     -
     -
   * - r41, r42, in :doc:`r40_route_time`
     - r37's global route
     - iteration 0 with the tree's rule (44,772 markers) and with it taken off (33,302)
     -
     -
     -
     -
     -
     -
   * - r43, in :doc:`r39_vt_swap`
     - 2c0d3c3, r37's layout
     - the sign-off's power group at TT (limits copy with ``corner = "TT"``, in a scratch clone): 44.69 mW, leakage 0.945 mW
     -
     -
     -
     -
     -
     -
   * - r44, in :doc:`r39_vt_swap`
     - drafts of ``flow/vt_swap.tcl`` on r37's ECO database
     - five trial sessions, each stopped on a fault that the next draft mended
     -
     -
     -
     -
     -
     -

   * - :doc:`r46_candidate_1_3`
     - d8efddb with the tree's wire rule cut (as 96b1efe), empty build folder
     - ``make clock_pins`` then ``make signoff``: SIGNOFF FAIL only on ``rebuilt`` (the clone's views were release 1.2's) and ``record``; detailed route 1,552 s; leakage 1.213 mW, power 42.20 mW; tree pins at most 85.9 ps; its views are main's
     - +20.0 (SS, sign-off)
     - 0
     - 8.9 (FF)
     - 0
     - DRC and LVS clean
     - 62.2% utilization

   * - :doc:`r47_release_1_3`
     - 64ddaa1, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - make signoff: every stage, swap, clock pins, views, sign-off run (SIGNOFF PASS, lock and rebuild checks passed), own checks 10 of 10; every database from detailed route on equal to r46's; leakage 1.213 mW, power 42.20 mW; 14,731 s
     - +20.0 (SS, sign-off)
     - 0
     - 8.9 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 62.2% utilization

   * - r48, in :doc:`r47_release_1_3`
     - 64ddaa1, r47's build
     - ``signoff run --release``: SIGNOFF PASS under the release bars, 30 groups, the record among them; 1,948 s
     - +20.0 (SS, sign-off)
     - 0
     - 8.9 (FF)
     - 0
     - DRC and LVS clean
     - 62.2% utilization

   * - :doc:`r49_lane_gates`
     - 48b9166's lane, node-file and gather gates, before the quiet banks
     - ``make grt``: 159 gates, lane gates in slots, no overflow, setup +30.8 ps at SS after repair; not routed
     - +30.8 (SS, flow)
     - 0
     - 2.6 (FF, flow)
     -
     - global route only
     -

   * - :doc:`r50_candidate_1_4`
     - e1b41d6 then 2e5ccbf, empty build folder
     - ``make grt``, then ``make signoff``: SIGNOFF FAIL on ``clocks`` (four register clock pins at 67.1 ps at TT), ``rebuilt`` and ``record``; 11 tree buffer inputs over 100 ps at SS; power 39.86 mW, leakage 1.288 mW; 98.1% of register clock pins gated
     - +20.0 (SS, sign-off)
     - 0
     - 9.8 (FF)
     - 0
     - DRC (two draws) and LVS clean
     - 63.2% utilization

   * - :doc:`r51_release_1_3_1`
     - a4862e9, then 6800294, 763574c and 776427d for the ECO and swap stages, empty build folder; sign-off at 096e05b
     - ``make views clock_pins gds final_report cts_report congestion``, restarted at the ECO and the swap stage; then ``make signoff SIGNOFF_ARGS=--record`` on its build: SIGNOFF PASS, own checks 10 of 10; worst tree pin 98.1 ps at SS; power 42.11 mW, leakage 1.222 mW
     - +20.0 (SS, sign-off)
     - 0
     - 8.2 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 62.0% utilization

   * - r52, in :doc:`r51_release_1_3_1`
     - 096e05b, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - make signoff: every stage, swap, clock pins, views, sign-off run (SIGNOFF PASS, lock and rebuild checks passed), own checks 10 of 10; layout, netlist, views, reports and sign-off figures equal to r51's; 14,438 s
     - +20.0 (SS, sign-off)
     - 0
     - 8.2 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 62.0% utilization

   * - r53, in :doc:`r51_release_1_3_1`
     - 096e05b, r51's build
     - ``signoff run --release``: SIGNOFF PASS under the release bars, 30 groups, the record among them; 1,521 s
     - +20.0 (SS, sign-off)
     - 0
     - 8.2 (FF)
     - 0
     - DRC and LVS clean
     - 62.0% utilization

Run r03 is the reference for the README's placed figures. The WNS of r02 and r03
counts paths from the ``scan_en`` port, which the flow SDC leaves free.
