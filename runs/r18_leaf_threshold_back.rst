========================================================
r18: leaf split back at 50 ps, ECO stopped on DRT-1231
========================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 237cc41
with an empty build folder, at 8 threads: r14's flow with the pending rows
removed and clock leaves split from 50 ps again. It failed in the ECO stage.

Stages (s): synthesis 121, floorplan to grid 54, placement and stitching
462, tree 208, global route 513, detailed route 1,607, ECO 443 (failed).
The tree split 8 leaves with 23 buffers, as in r12.

.. code-block:: text

   global route (estimate):   SS setup +26.9  SS hold 17.4  FF setup 278.4  FF hold 8.1
     setup repair at 30 ps: 120 endpoints, 24 resized, 20 buffers, 1 clone (+32.6 ps before the later repairs)
     design repair at 40%:  507 nets over, 868 buffers on 461 nets
     hold repair:           286 endpoints, 231 buffers
   detailed route:            0 markers
   ECO round 1 input:         SS setup -0.2 (1 endpoint)  SS hold 18.8  FF setup 262.6  FF hold 4.6
                              no slew or capacitance miss
   ECO round 1 repair:        4 cells resized (3 threshold swaps), 6 hold buffers; SS setup +29.2, FF hold +6.1 (estimate)
   route of the 18 changed nets:
     [ERROR DRT-1231] Pin u_node_file.head_raw_q\[44\]$_DFF_P_/SE does not have access point

The route of the changed nets among the untouched wires stopped, because a
new cell left the scan enable pin of an untouched neighbour without an
access point. The ECO stage now routes the whole block again from its guides
after every repair (commit d72919f), as r12 did without a fault.

Global route reached +26.9 ps here against +34.0 ps in r14. The later
design and hold repairs took about 6 ps of the 30 ps margin. The routed
block then read 27 ps worse than the estimate, which is more than the 20 ps
of r12.
