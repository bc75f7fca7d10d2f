====================================
r04: scan chains, clock tree, global route
====================================

The stages after placement ran for the first time: scan stitching, the clock
trees, post-tree repair at SS and FF, and global route with repair.

Scan stitching made 16 chains by location within clock-gate branches: chains
0 to 14 hold 750 or 751 ``core_clk`` flip-flops each and chain 15 the 95
``fab_clk`` ones. The scan shift simulation returned the pattern through all
16 chains on the stitched placement and again after the clock tree.

The clock tree was built with LVT buffers, sink clusters of 16 and a 25 um
diameter, clock wires estimated on M5, and the six SRAM clock pins taken off
the root before the build and hung on register-tree leaves afterwards, 9 to
27 um from their buffers. Clock-gate branches were balanced against the
ungated root, with gate arrivals of 275 to 329 ps against a target of 324 ps.

Global route found no overflow on M2 to M7 (M2 49.6%, M3 48.3%, M4 35.5%,
M5 23.0%, M6 29.3%, M7 4.9% of resources) and 791,870 um of wire.
Antenna checks found no net or pin violation.

.. code-block:: text

   global route with repair, wires estimated from the routes
   corner  check    WNS (ps)     TNS (ps)  failing  endpoints
   SS      setup      -171.6      -1961.5       87      36178
   SS      hold         10.6          0.0        0      35084
   FF      setup       161.9          0.0        0      36178
   FF      hold          0.5          0.0        0      35084

The failing setup paths are concentrated in one lane. In ``func`` mode the
worst eight endpoints are all ``u_mac_array.g_lane[25].u_lane.product_q``,
at -34 to -167 ps, while the next lane's worst is +18 ps. The path from
``operand_q[4]`` spends 173 ps in one NAND2x1 and 117 ps in one XNOR2x2,
which points at long wires inside that lane's multiplier rather than at
logic depth. The lane's cells need to be kept near their slotted registers,
for example by a region per lane; that is the next change to judge at
placement. Hold at FF was repaired to +0.5 ps, which leaves no margin for the
difference between estimated and extracted parasitics.
