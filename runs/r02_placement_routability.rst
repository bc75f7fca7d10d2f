=====================================
r02: placement, routability-driven
=====================================

Global placement ran timing- and routability-driven on the designed floorplan,
with the lane and node-file registers fixed in their slots. Repair and
detailed placement followed.

.. code-block:: text

   clock      check      WNS (ps)     TNS (ps)    failing  endpoints
   core_clk   setup         -36.3       -387.9         35      23617
   core_clk   hold           16.2          0.0          0      23617

Most failing endpoints were scan-enable pins reached from the ``scan_en``
port, which the flow SDC leaves free with 40% of the period as input delay.
The worst functional path ran inside a lane, from ``operand_q`` to
``product_q`` (the 8x8 multiplier), at -27.7 ps. Global placement took 733 s.

The routability mode spread the cells further than the congestion needed: a
trial global route of the placement showed no overflow, and the wire length
was 497k um against 476k um for a timing-driven placement of the same
database (747k against 710k um after the trial route). The next run dropped
the routability mode.
