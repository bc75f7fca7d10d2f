=====================
Integration notes
=====================

The GNF engine is delivered as one flat hard macro, ``gnf_engine``, which the
trigger ASIC places fourteen times. Each instance is self-contained: it has its
own compute and fabric clocks, its own resets, two stub links on the west
edge, three candidate streams on the east edge, and an AHB-Lite slave and
scan on the north edge. The ports, registers and memory map are given in the
interface description, and the function in the specification.

``make views`` writes the hand-off views of the routed block into
``build/flow/views/``, one corner a session. ``scripts/readback_views.py``
reads them back against the GDS and the routed database, and
``scripts/pin_table.py`` checks the pin order against the abstract.

Release 1.0 is commit 4b4c84d. Its views are those of run r19, committed in
``views/`` (the abstract and the SS and FF timing models); run r20 rebuilt
them from a clean checkout of that commit byte for byte, with every figure
below unchanged, and run r21 passed the release bars on r20's build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gnf_engine.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M8
   * - ``gnf_engine_SS.lib``, ``gnf_engine_TT.lib``, ``gnf_engine_FF.lib``
     - timing model of the ``func`` mode at each corner, with supply pins
   * - ``gnf_engine.v``
     - routed netlist without supply connections
   * - ``gnf_engine_SS.spef``, ``gnf_engine_TT.spef``, ``gnf_engine_FF.spef``
     - extracted parasitics (ASAP7 has one set of extraction rules, so the three differ only in their header)
   * - ``gnf_engine_func.sdc``, ``gnf_engine_shift.sdc``
     - the block's constraints of each mode as sign-off reads them, with the port budgets resolved to a reference register
   * - ``gnf_engine.gds`` (``build/flow/final.gds``)
     - layout; the fakeram7 macros are empty cells, as the kit ships no layout for them

Figures
=======

Every figure that comes from a run is given here once, with its run. The
other sections refer to this table. Timing, power and IR drop rest on the
typical-only fakeram7 views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - outline
     - 229.500 x 114.750 um (frozen at the RTL freeze)
     - specification
   * - power on the workload at SS
     - 42.6 mW, of which 32.0 mW are the fixed SRAM figures
     - r19
   * - supply current at SS, 0.63 V
     - 68 mA an engine, 0.95 A for fourteen
     - from the r19 power
   * - block's own static IR drop
     - 1.87% (11.8 mV) on VDD, 1.77% (11.1 mV) on VSS, with every M9 pin shape of a rail as a source
     - r19
   * - ``core_clk`` insertion, SS
     - 243.8 to 383.6 ps
     - r19 read-back of the r19 views
   * - ``core_clk`` insertion, FF
     - 152.5 to 230.5 ps
     - r19 read-back of the r19 views
   * - ``fab_clk`` insertion, SS
     - 103.1 to 160.2 ps
     - r19 read-back of the r19 views
   * - ``fab_clk`` insertion, FF
     - 69.1 to 102.9 ps
     - r19 read-back of the r19 views
   * - clock pin capacitance
     - ``core_clk`` 18.56 fF at SS, 19.48 fF at FF; ``fab_clk`` 13.31 fF at SS, 14.22 fF at FF
     - r19 read-back of the r19 views
   * - model against the routed database, outputs
     - late clock to output up to 3.7 ps short (``ahb_hresp`` at FF); early clock to output up to 20.5 ps late (``candidate*_data`` at SS)
     - r19 read-back of the r19 views
   * - timing inside the block
     - signed off: setup +21.2 ps at SS, hold +6.1 ps at FF, clock-pin slew 59.9 ps against 60 at TT
     - r19
   * - routing
     - 0 router markers, DRC and LVS clean
     - r19

Placement
=========

The abstract is a rectangle of the outline above, with its origin at the
south-west corner. Signal pins are 0.024 um wide and 0.200 um deep, on the
outline. The stub pins are on the west edge and the candidate pins on the east
edge, both on M4. AHB, clocks, resets and scan are on the north edge on M5.
The south edge has no pins. The order and position of every west and east pin
is given in :doc:`pin_order`.

The block obstructs M1 to M8 over its whole area, so the chip routes no signal
across it. M9 holds only the supply pins. The block may be placed in R0, MX,
MY or R180. A rotation by 90 degrees is not allowed, because the pins and the
block's own SRAM pins would leave the preferred direction of their layers.

The block keeps no standard cell within 2.16 um of its outline (the core
margin). Chip cells should keep a halo of 2 um from every edge, so that the
chip's router can reach the pins from outside, as the block keeps around its
own macros. With fourteen engines in a row, the west and east edges of
neighbouring engines need a routing channel wide enough for the stub links
and the candidate streams (70 and 198 pins). North edges need room for the
AHB bus, the clocks and scan (133 pins).

Power
=====

The block's supply pins are 21 VDD and 21 VSS straps on M9, 1.6 um wide and
as tall as the block, at a pitch of 10.8 um for each rail. The first VSS strap
starts at x = 3.36 um and the first VDD strap at x = 5.36 um. The chip's M9
grid must land on every strap over its full length, since the block's own
drop was computed with every M9 pin shape of a rail as a source.

The static IR drop limit of the specification (3% per rail) is shared between
the chip and the block, because their drops add. The block uses its measured
drop (see Figures) and leaves the rest of the 3% to the chip's grid up to the
M9 pins: 1.13% (7.1 mV at 0.63 V) for each rail at the current in Figures.

Clocks
======

``core_clk`` (0.998 ns) and ``fab_clk`` (4.0 ns) are asynchronous to each
other, and the only crossing between them is inside the block. Each clock has
its own tree in the block. The timing model carries the tree's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins,
and the chip's tree should treat each clock pin as a sink with that insertion
(see Figures) so that the port registers meet the chip's registers at the
budgets below. The insertion is measured from the clock pin to the register
clock pins without on-chip variation. The chip applies its own derates to the
model's arcs.

The views were written from constraints without a driving cell, so no arc
carries the delay of a port driver. The chip's constraints must drive the
block's pins with the real drivers.

Resets
======

Both reset pins assert asynchronously and are released through the block's
own synchronizers. They carry no hold requirement, and the model gives each
only a setup arc against its clock, which is the recovery of the first
synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - A reset of this pin alone
   * - ``core_rst_n``
     - 16 ns
     - clears the events in flight, registers and counters, stream queues and pairing; keeps the SRAM contents; candidate streams stay idle; AHB transfers get ERROR
   * - ``fab_rst_n``
     - 12 ns
     - returns the AHB port to idle; a request that the core has taken completes in the core

The end of each reset, the first cycle in which stub words are taken and the
first AHB transfer that is served are given in the specification (Clocks,
resets and test) and the interface description (Resets).

Stub links
==========

The stub streams have no ready, so the links must keep the two rules of the
specification (Events and pairing): the ``last`` words of the barrel and
endcap events of one crossing arrive within 64 cycles of each other, and for
events k and k + m the later ``last`` of event k + m arrives at least
350m - 64 cycles after the later ``last`` of event k. Traffic outside these
rules is dropped and counted, and its results are not covered by the
reference model.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers. Minimum
delays are 0. Every port is driven by ``BUFx4_ASAP7_75t_L`` and every output
loaded with 4 fF in the block's constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``stub_*`` inputs, on ``core_clk``
     - 400 ps outside the block
     - 400 ps
   * - ``candidate*`` outputs, on ``core_clk``
     - 500 ps outside the block
     - 500 ps
   * - ``ahb_*`` inputs and outputs, on ``fab_clk``
     - 1.8 ns each way
     - 1.8 ns each way
   * - ``scan_in``, ``scan_out``
     - 40% of the chain's clock period each way
     - 4 ns each way at 10 ns
   * - ``scan_en``, ``scan_mode``
     - 0, held by case analysis
     - 1, held by case analysis
   * - clocks
     - 0.998 ns and 4.0 ns
     - 10 ns both

The timing model covers the ``func`` mode. Its scan port arcs hold in
``shift`` as well, since they do not depend on ``scan_en``. ``scan_en`` and
``scan_mode`` have no arcs, because they are static in each mode, and the
chip must settle them before a mode starts. The resets must be held high
during shift.

Scan
====

The block has 16 scan chains of SDFHx1 flip-flops, shifted at 100 MHz with
``scan_en`` and ``scan_mode`` both high. Chain 15 holds the ``fab_clk``
flip-flops and shifts on ``fab_clk``, the others shift on ``core_clk``.
SDFHx1 has only an inverted output, so a chain with an odd number of
flip-flops returns its input inverted. The lengths below are those of run r19
(``build/flow/reports/chains.txt``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Output
   * - 0 to 3, 5 to 8, 10 to 13
     - ``core_clk``
     - 750
     - as shifted in
   * - 4, 9, 14
     - ``core_clk``
     - 751
     - inverted
   * - 15
     - ``fab_clk``
     - 89
     - inverted

AHB-Lite
========

The AHB-Lite slave is on ``fab_clk`` with 13 address bits. The registers,
templates and weights are mapped as in the interface description (Memory map,
Registers and Responses). Each engine needs its own 8 kB region on the chip's
fabric, and every transfer is stretched by wait states while it crosses to
``core_clk``.

Read-back of the views
======================

``scripts/readback_views.py`` compares the abstract with the GDS (pin names,
layers and boxes, the supply straps, the outline and the obstructions) and the
timing model with the routed database in OpenSTA at SS and FF (setup and hold
of every input, clock to output of every output, insertion and clock pin
capacitance). Run r09 records it on the r08 views, and run r19 on its own
views.

.. code-block:: text

   scripts/readback_views.py --views build/flow/views --gds build/flow/final.gds \
       --odb build/flow/final.odb --spef build/flow --build build/readback
   scripts/pin_table.py --lef build/flow/views/gnf_engine.lef --out doc/pin_order.rst

What the chip must check
========================

The views are taken from the signed-off block of run r19. The chip must
still time the block flat with ``gnf_engine.v`` and its SPEF at least once,
since hold inside a block can read a few picoseconds worse in flat timing
than alone, and the block keeps 6.1 ps of hold at FF.

* The model has one clock to output table for each output, which the timer
  reads for early and late arrival alike. Hold at the chip's receivers of the
  candidate and AHB outputs is therefore optimistic by the difference between
  the late and early clock to output (see Figures).
* The model's late clock to output is a few picoseconds short where the
  block's output wire is long, because the model's table counts only the load
  outside the block (see Figures). Setup at the chip's receivers needs that
  margin.
* The model carries no on-chip variation and not the 10% derate that the block
  applies to the fakeram7 macros. Port paths do not pass through the macros.
* The chip's tree must be balanced against the model's insertion, and skew at
  the port registers judged at chip level.
* The GDS has empty fakeram7 cells, so DRC and LVS of the chip cannot judge
  the SRAM layouts.
* The IR drop of the chip's grid up to the M9 pins must stay inside the chip's
  share given under Power.
* The abstract has no antenna figures. The ASAP7 kit has no antenna rules.

.. toctree::
   :hidden:

   pin_order
