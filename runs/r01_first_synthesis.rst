=======================
r01: first synthesis
=======================

The first synthesis of the committed full RTL (32 lanes, six macros) counted the cells
that the plan's size rests on. ORFS synthesis ran at the slow corner with LVT
first and SLVT allowed, no ABC inside ``synth`` and no adder map.

.. code-block:: text

   cells (standard)      76490
   sequential cells      11462 (11361 flip-flops, 101 clock gates)
   flavour L             66180 (86.5 %)
   flavour SL            10310 (13.5 %)
   lanes found           32
   cells per lane        704 (median, 651 to 755)
   all lanes             22398 (29.3 % of cells)

The count is 1.53 times the planned 50,000 cells and inside the specification's
ceiling of 100,000. A lane costs about 704 cells, of which the 8x8 multiplier,
the 24-bit accumulator and the two requantizers are most. The 32 lanes are
22,400 cells, the node file with its operand and gather multiplexers about
11,000, and the gather about 8,800 (estimates from a unit synthesis of the
compute block). Nothing was padded or cut: LANES stays 32, since 24 lanes miss
the 350-cycle interval. The outline was sized from this netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cell area
     - 9,557 um2
   * - macro area
     - 4,537 um2
   * - core at 56%
     - (9,557 + 85 taps + 4,537) / 0.56 = 25,318 um2, snapped to 225.18 x 112.59 um
   * - die
     - 229.50 x 114.75 um
   * - starting utilization
     - 55.9%

An earlier synthesis of an uncommitted RTL snapshot during integration counted
82,465 cells. The cause of the difference was not investigated.
