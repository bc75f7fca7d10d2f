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
``build/flow/views/``. ``scripts/readback_views.py`` reads them back against
the GDS and the routed database, and ``scripts/pin_table.py`` checks the pin
order against the abstract.

Release 1.3.1 is commit 096e05b. It is release 1.3's design (commit
64ddaa1) with one RTL change, the mend of the stream queue in the node
builder, laid out again from an empty build folder on release 1.3's outline,
floorplan, pins and constraints, with release 1.3's flow and mends to its
ECO and swap stages (run r51's record). The cells off the
clock trees are swapped to a slower threshold-voltage flavour where timing
allows: 71,976 cells are RVT, 6,731 LVT and 1,201 SLVT, and the clock trees
keep their LVT and SLVT cells; the tree nets are routed at the default wire
rule. The abstract equals release 1.3's byte for byte; the timing models are
new. The views were written by run r51 and are committed in ``views/`` (the
abstract, and the late and early timing models at SS, TT and FF); r51's
sign-off rebuilt them and found them equal, and run r53 passed the release
bars on its build. Releases 1.3 (commit 64ddaa1), 1.2 (2c0d3c3), 1.1
(20348ca) and 1.0 (4b4c84d) keep their views in their own commits.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gnf_engine.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M8
   * - ``gnf_engine_SS_late.lib``, ``gnf_engine_TT_late.lib``, ``gnf_engine_FF_late.lib``
     - late timing model of the ``func`` mode at each corner, with supply pins: read as the max library
   * - ``gnf_engine_SS_early.lib``, ``gnf_engine_TT_early.lib``, ``gnf_engine_FF_early.lib``
     - early timing model of the ``func`` mode at each corner, with supply pins: read as the min library
   * - ``gnf_engine.v``
     - routed netlist without supply connections
   * - ``gnf_engine_SS.spef``, ``gnf_engine_TT.spef``, ``gnf_engine_FF.spef``
     - extracted parasitics (ASAP7 has one set of extraction rules, so the three differ only in their header)
   * - ``gnf_engine_func.sdc``, ``gnf_engine_shift.sdc``
     - the block's constraints of each mode as sign-off reads them, with the port budgets resolved to a reference register
   * - ``gnf_engine.gds`` (``build/flow/final.gds``)
     - layout; the fakeram7 macros are empty cells, as the kit ships no layout for them

Timing models
-------------

Each corner has two models of the same cell, ``gnf_engine``, with the same
pins and arcs. A chip timer reads the late model as the corner's max library
and the early model as its min library, for example in OpenSTA:

.. code-block:: text

   read_liberty -max gnf_engine_SS_late.lib
   read_liberty -min gnf_engine_SS_early.lib

Setup at the chip's registers that the block's outputs reach then uses the
late clock to output, and hold uses the early one; inputs and clock pins are
the same in both models. The models bound the routed block by themselves:

* Outputs: each output's tables are the routed block's own arrival and slew at
  the pin, by transition, at 15 loads from 0 to 40 fF
  (``flow/view_arrivals.tcl``), with the block's clock tree and its wire from
  the output driver to the pin. The late tables give the latest arrival and
  the early tables the earliest. An arrival is not linear in the load (with
  points 5 fF apart a table read up to 1.1 ps off the routed figure between
  two points), so the figures are also taken halfway between each two load
  points, and each table is moved
  to the safe side by 0.5 ps plus 1.5 times the most that its interpolation
  is kind there (``scripts/bound_views.py``); Figures gives how far the
  models of this release lie from the routed block. A table's index is the chip's own load on the pin; the output pins
  have no capacitance of their own and a maximum capacitance of 40 fF, the
  end of the tables.
* Inputs: setup and hold arcs and pin capacitance as OpenSTA's
  ``write_timing_model`` gives them from the routed block.
* Clock pins: the tree's insertion, earliest and latest register, as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the pin
  capacitance.

The figures are taken with both clocks propagated, no budgets, no uncertainty,
no derates and no port drivers (``flow/views_arrival.sdc``), in the ``func``
mode. The chip applies its own derates, uncertainty and drivers to the arcs.

Figures
=======

Every figure that comes from a run is given here once, with its run. The
other sections refer to this table. Timing, power and IR drop rest on the
typical-only fakeram7 views, so they are estimates.

The figures are release 1.3.1's, run r51, whose views are those of commit
096e05b. Release 1.3's figures are those of its commit (run r47).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - outline
     - 229.500 x 114.750 um (frozen at the RTL freeze)
     - specification
   * - power on the workload at SS
     - 42.1 mW, of which 32.0 mW are the SRAMs (15.0 mW fixed figures on top of 17.0 mW from their views), 4.01 mW the clock network, 3.76 mW the registers, 2.30 mW other logic and 1.22 mW leakage (0.77 mW of it the SRAMs', 0.15 mW the clock network's); release 1.3: 42.2 mW, 1.21 mW leakage
     - r51
   * - supply current at SS, 0.63 V
     - 67 mA an engine, 0.94 A for fourteen
     - from the r51 power
   * - block's own static IR drop
     - 1.87% (11.8 mV) on VDD, 1.76% (11.1 mV) on VSS, with every M9 pin shape of a rail as a source
     - r51
   * - ``core_clk`` insertion, SS
     - 271.5 to 379.4 ps
     - read-back of the r51 views
   * - ``core_clk`` insertion, TT
     - 211.7 to 299.7 ps
     - read-back of the r51 views
   * - ``core_clk`` insertion, FF
     - 177.5 to 255.3 ps
     - read-back of the r51 views
   * - ``fab_clk`` insertion, SS
     - 152.3 to 184.8 ps
     - read-back of the r51 views
   * - ``fab_clk`` insertion, TT
     - 116.6 to 148.8 ps
     - read-back of the r51 views
   * - ``fab_clk`` insertion, FF
     - 96.8 to 128.5 ps
     - read-back of the r51 views
   * - clock pin capacitance
     - ``core_clk`` 2.86 fF at SS, 3.05 fF at TT, 3.32 fF at FF; ``fab_clk`` 2.59 fF at SS, 2.77 fF at TT, 3.05 fF at FF (one root buffer input each)
     - read-back of the r51 views
   * - models against the routed database
     - every output figure lies 0.19 to 1.99 ps on the safe side of the routed block at SS, TT and FF, for each transition at 4, 23.5 and 38.5 fF, and every input figure equals it within 0.001 ps
     - read-back of the r51 views
   * - timing inside the block
     - signed off: setup +20.0 ps at SS, hold +8.2 ps at FF, register clock-pin slew 40.4 ps at TT against the limit of 60 ps, every clock-tree pin at most 98.1 ps against the clock-path limit of 100 ps, port skew 36.0 ps against 49.9 ps
     - r51
   * - routing
     - 0 router markers, LVS clean, DRC clean on the 163 of the die's 276 windows that five draws of the deck judged
     - r51, and DRC draws with ``--seed`` 1 to 4 on r51's build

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
its own tree in the block. The timing models carry the tree's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins,
and the chip's tree should treat each clock pin as a sink with that insertion
(see Figures) so that the port registers meet the chip's registers at the
budgets below. The insertion is measured from the clock pin to the register
clock pins without on-chip variation. The chip applies its own derates to the
models' arcs.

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

The timing models cover the ``func`` mode. Its scan port arcs hold in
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
flip-flops returns its input inverted. The lengths below are those of run r51
(``build/flow/reports/chains.txt``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Output
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``core_clk``
     - 750
     - as shifted in
   * - 2, 5, 8, 11, 14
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
layers and boxes, the supply straps, the outline and the obstructions), and
the timing models with the routed database in OpenSTA at SS, TT and FF. It
reads the late model as the max library and the early one as the min library,
as a chip would, and times both against the routed database with its SPEF
under ``flow/views_arrival.sdc``, with every output loaded in turn with 4,
22.5 and 37.5 fF (each between two load points of the tables). For every port
and transition, the setup and hold that the models ask at an input and the
late clock to output must be at least the routed block's, and the early clock
to output at most the routed block's. A model may be kinder by 0.1 ps at most
(rounding) and more pessimistic by 3 ps at most; the clock insertion must
equal the routed block's within 1 ps. It runs in ``make signoff`` as the own
check ``check_views``. Given a late model whose clock to output on one pin is
made 1 ps kinder than the routed block (``tests/cases/views_kinder``), it
fails on that pin.

.. code-block:: text

   scripts/readback_views.py --views build/flow/views --gds build/flow/final.gds \
       --odb build/flow/final.odb --spef build/flow --build build/readback
   scripts/pin_table.py --lef build/flow/views/gnf_engine.lef --out doc/pin_order.rst

What the chip must check
========================

The views are taken from the signed-off block of run r51. The chip must
still time the block flat with ``gnf_engine.v`` and its SPEF at least once,
since hold inside a block can read a few picoseconds worse in flat timing
than alone, and the block keeps 8.2 ps of hold at FF.

* Keep the load on each output pin within its maximum capacitance of 40 fF,
  the range in which the tables bound the block.
* The models carry no on-chip variation and not the 10% derate that the block
  applies to the fakeram7 macros. Port paths do not pass through the macros.
* The chip's tree must be balanced against the models' insertion, and skew at
  the port registers judged at chip level.
* The GDS has empty fakeram7 cells, so DRC and LVS of the chip cannot judge
  the SRAM layouts.
* The IR drop of the chip's grid up to the M9 pins must stay inside the chip's
  share given under Power.
* The abstract has no antenna figures. The ASAP7 kit has no antenna rules.

.. toctree::
   :hidden:

   pin_order
