=====================================
r03: placement, timing-driven only
=====================================

Global placement ran timing-driven only, from the same floorplan, grid and
slots. Global placement took 538 to 553 s on 8 threads.

.. code-block:: text

   clock      check      WNS (ps)     TNS (ps)    failing  endpoints
   core_clk   setup          21.2          0.0          0      23617
   core_clk   hold           17.5          0.0          0      23617
   fab_clk    setup        1749.4          0.0          0        100
   fab_clk    hold           34.6          0.0          0        100

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - core_clk setup WNS
     - -36.3 ps
     - +21.2 ps
   * - core_clk TNS
     - -387.9 ps
     - 0
   * - placed wire length
     - 497k um
     - 476k um
   * - utilization
     - 59.1%
     - 59.0%
   * - SLVT share
     - 6.0%
     - 8.1%

With ``scan_en`` and ``scan_mode`` held at 0, as in the ``func`` mode, the
worst core_clk path has +74.2 ps, from a stub input register to
``u_config.unpaired_count_q[14]``, followed by lane multipliers
(``operand_q`` to ``product_q``) at +85.8 ps. The crossing paths of the bridge
have at least +682 ps against their 998 ps bound.

In the flow SDC, the 20 worst paths start at the ``scan_en`` port and end on scan-enable pins of
node-file and lane result registers. The bit-slice check found all 5,376
scripted registers on their slots (worst 0.000 um after detailed placement).
The placed setup figure meets the placed target of -50 ps with margin, so no
RTL change for timing followed. Not checked in this run: hold at FF, the clock
tree, routing and IR drop.
