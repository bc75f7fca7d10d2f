=====================================================
r49: the lane gates alone, judged at global route
=====================================================

Run r49 built the RTL with the MAC lane pipeline, the node file operands and
the gather's registers behind their new gates (the lane, node-file and
gather part of commit 48b9166, before the quiet banks were added), with the
slot stage of commit 8732fed, from an empty build folder at 8 threads,
through ``make grt cts_report congestion report``. It was run to judge the
lane gates' enables and the tree before any detailed route, and was not
routed further.

.. list-table::
   :header-rows: 1

   * - Figure
     - r49
     - Release 1.3 (r47)
   * - cells after synthesis
     - 75,846 (11,430 flip-flops, 159 clock gates)
     - 76,217 (11,352 flip-flops, 101 clock gates)
   * - lane gates placed in slots
     - 48, each in a free row at the middle of its registers
     -
   * - free mean insertion at SS after the tree
     - 382.6 ps
     - 339.9 ps
   * - gate branches after balancing, worst mean from the free mean
     - 17.1 ps
     - 31.0 ps
   * - lane gate branches before balancing
     - 14.1 to 49.1 ps early
     -
   * - worst register clock pin at SS after the tree (placement estimate)
     - 46.1 ps
     - 49.7 ps
   * - hold buffers, tree and global route stages
     - 1,876 and 638
     - 1,636 and 357
   * - global route, after repair
     - setup +30.8 ps at SS, hold +2.6 ps at FF, no overflow
     - no overflow
   * - guide demand on M2, worst
     - 2.30 of capacity
     - 2.44

The lane gates' enables met setup with margin: the worst setup endpoint
after the tree's repair was in the lane products, and global route repaired
the block to +30.8 ps at SS. The gated lane branches came out of the builder
14 to 49 ps early, since a gate sits where a trunk buffer would, and the
balancing step gave them delay buffers ahead of their clock pins.

Two things were left for the next run. With most registers beside the
weight macros behind the lane gates, the SRAM clock buffers of the weight
macros hung from nets two levels above the nearest ungated leaf 55.6 and
72.5 um away (r47: 16.4 and 19.1 um). The hold-buffer count rose by about
500 over release 1.3's at the same stages.
