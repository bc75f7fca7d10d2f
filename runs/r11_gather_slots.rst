=====================================================
r11: edge gather registers in the node file (trial)
=====================================================

Run r10 left the gather paths 18.9 ps short at SS: the source selects sat in
the middle of the node file, but the message registers and the adders in
front of them stayed up to 100 um west of it. This trial slotted the whole
per-feature gather datapath into the node file. It ran from commit c5bcd28,
with the clock leaf split, in a clone of its own with an empty build folder
(``make THREADS=6 route``), and with a bit-slice stage that differs from the
committed one as follows:

* the two source selects and the destination select ``token_node_q`` (12
  flip-flops) in the free row between the h and P registers of node 0 in the
  third tier, in the middle of the node file;
* for each feature, its ``message_pair_q`` (10 bits), ``message0_q`` and
  ``message1_q`` (9 bits each) and ``sum_data`` (12 bits) registers in the
  free rows of node groups 7 and 8 of the feature's tier, each bit in the
  column of the same bit of the feature's node registers (332 slotted
  flip-flops in all, on top of the 5,376 of the lanes and node file).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (selects only)
     - r11 (gather datapath)
   * - setup after the tree and its repair (flow SDC, SS)
     - +6.4 ps
     - -3.5 ps
   * - hold buffers after the tree
     - 1,618
     - 1,877
   * - global route before repair, SS setup and FF hold
     - -20.9 ps, -15.3 ps
     - -40.0 ps, -17.2 ps
   * - global route after repair, SS setup and FF hold
     - +5.2 ps, +10.0 ps
     - +2.0 ps, +8.7 ps

The trial gained nothing at global route, where r10 had already met timing
with the flow's constraints, so it was not taken into the closing run. The
two runs also differ in the clock leaf split, which r11 had and r10 did not,
so the comparison does not separate the two changes. The run was stopped in
detailed route, after its third iteration, to leave the cores to the closing
run; no routed timing exists for it.
