================================
GNF engine microarchitecture
================================

This document fixes the units of the RTL, the signals between them and the
register names that the floorplan and the bit-slice placement stage rely on.
Every unit is one SystemVerilog module in ``rtl/``, one module per file.

Hierarchy
=========

.. code-block:: text

   gnf_engine
     u_core_reset     reset_sync            core_clk
     u_fab_reset      reset_sync            fab_clk
     u_ahb_slave      ahb_slave             fab_clk
     u_ahb_bridge     ahb_bridge            both (sync_cell inside)
     u_config         config_regs           core_clk
     u_stub_input_barrel, u_stub_input_endcap   stub_input
     u_node_builder   node_builder          u_stub_barrel, u_stub_endcap (sram_256x32)
     u_edge_finder    edge_finder           u_template0, u_template1 (sram_128x64)
     u_sequencer      sequencer
     u_node_file      node_file
     u_edge_gather    edge_gather
     u_weight_fetch   weight_fetch          u_weight0, u_weight1 (sram_64x256)
     u_mac_array      mac_array             g_lane[0..31].u_lane (mac_lane)
     u_sorter         candidate_sorter

Conventions
===========

* One clock per module port list (``clk``), except ``ahb_bridge``.
* The distributed reset is an active-high synchronous ``reset`` in each
  domain. Only the first two stages inside ``reset_sync`` have an asynchronous
  clear.
* Registers end in ``_q``. Wide register banks sit behind ``clock_gate``
  instances whose enable is ``write_enable | reset``, with ``test_enable`` on
  ``scan_en``.
* SRAM read data is valid only in the cycle after a read with ``ce`` high and
  is registered in that cycle.
* No ``initial`` blocks, system tasks or tool ``ifdef`` in ``rtl/``.

Wrappers
========

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``sram_256x32``, ``sram_128x64``, ``sram_64x256``
     - ``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``; the macro is ``u_macro``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``; one ``ICGx1_ASAP7_75t_L``
   * - ``sync_cell``
     - ``clk``, ``data_in``, ``data_out``; two flip-flops, reset-free
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``scan_mode``, ``reset``; two stages with asynchronous clear, then a distribution flip-flop, bypassed in ``scan_mode``

Front end to compute
====================

``node_builder`` and ``edge_finder`` form the front end. An event crosses to
the compute side in two transfers, each a ``valid`` and ``ready`` handshake,
always in the order nodes then adjacency, and never overlapping the next event.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``event_valid``, ``event_ready``
     - 1
     - node records of the next event
   * - ``event_features``
     - 1024
     - h of node n, feature f, at bits 64 n + 8 f + 7 to 64 n + 8 f
   * - ``event_present``
     - 16
     - node present
   * - ``event_number``
     - 8
     - engine event number
   * - ``event_slot_barrel``, ``event_slot_endcap``
     - 5 each
     - stub buffer slots of the event's two stream events
   * - ``adjacency_valid``, ``adjacency_ready``
     - 1
     - adjacency of the event last transferred
   * - ``adjacency``
     - 256
     - bit 16 d + s is the edge from source s to destination d

The edge finder starts its walk when the building copy holds a complete event,
whether or not ``event_ready`` has been given, and keeps the adjacency until
its transfer. The building copy is free again once both transfers are done.

Compute to sorter
=================

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``result_valid``, ``result_ready``
     - 1
     - head results of one event
   * - ``result_score``
     - 128
     - score of node n at bits 8 n + 7 to 8 n
   * - ``result_pt``
     - 144
     - pt of node n at bits 9 n + 8 to 9 n
   * - ``result_present``, ``result_number``, ``result_slot_barrel``, ``result_slot_endcap``
     - 16, 8, 5, 5
     - as for the event transfer

Stub read-back
==============

For each stream the sorter drives ``readback_<stream>_request`` and
``readback_<stream>_address`` (8 bits, ``{slot, index}``). A request is always
taken in the cycle it is raised. ``readback_<stream>_data`` (32 bits) is valid
two cycles later, flagged by ``readback_<stream>_valid``. A stub write that
meets a read-back waits in its stream queue.

Clock crossing
==============

``ahb_bridge`` carries one request at a time. The fabric side raises
``request`` (a level) with address, write flag and write data held stable. The
core side takes it, serves it, and raises ``acknowledge`` with read data and
response held stable. The fabric lowers ``request``, then the core lowers
``acknowledge``. The core also returns ``active``, high from taking a request
until ``acknowledge`` has fallen, and ``ready``, high while the core is out of
reset. ``request`` crosses to the core through a ``sync_cell``, and
``acknowledge``, ``active`` and ``ready`` cross to the fabric through one each.
The fabric raises a new request only while it sees ``active`` low. After a
core reset the core side takes no request until it has sampled ``request``
low.

Configuration
=============

``config_regs`` exports ``enable``, ``weight_set`` and the shift registers of
all four sets (``shift_a`` 128 bits and ``shift_b`` 16 bits, set s at the
s-th field). The sequencer selects the set's fields by its own set index and
returns ``held`` (4 bits). ``busy`` is the OR of ``front_busy``,
``compute_busy`` and ``sorter_busy``.

``held`` bit s is 1 from the cycle in which an event starts compute with set
s, that cycle included (the start decision feeds it directly), until the
event's results are handed to the sorter. ``config_regs`` checks ``held`` in
the cycle it accepts a write. A shift write completes in that cycle. A weight
write can wait for free macro cycles, so ``weight_fetch`` raises
``weight_busy`` from the request until the write is done, and the sequencer
starts no event meanwhile, whatever its set. This delays a start by a few
cycles at most and keeps every write wholly before or after an event's use of
the set.

Counter increments come as pulses: ``count_unpaired`` (2 bits, one per
stream), ``count_stub_drop`` (2 bits, one per stream), ``count_edge_drop`` and
``count_event``.

Memory access from AHB goes through two request ports with the same shape:
``request``, ``write``, ``address``, ``write_data`` in, ``acknowledge`` (one
cycle) and ``read_data`` out. The request is held until acknowledged.

.. list-table::
   :header-rows: 1

   * - Port
     - Owner
     - Address
   * - ``template_*``
     - ``edge_finder``
     - 9 bits: template index 16 a + b and the half (bit 0)
   * - ``weight_*``
     - ``weight_fetch``
     - 10 bits: macro (bit 9), word (bits 8:3), 32-bit part (bits 2:0)

Both owners serve a write by reading the macro word and writing it back with
the 32-bit part replaced. ``config_regs`` refuses template access while the
engine runs and weight writes to held sets before raising a request.

Register names for placement
============================

The bit-slice placement stage selects these registers by name.

.. list-table::
   :header-rows: 1

   * - Registers
     - Names
   * - lane pipeline
     - ``u_mac_array.g_lane[j].u_lane.operand_q``, ``weight_q``, ``product_q``
   * - lane accumulator
     - ``u_mac_array.g_lane[j].u_lane.accumulator_q``
   * - node file
     - ``u_node_file.h_q``, ``u_node_file.p_q``, ``u_node_file.s_q``, each indexed by node and then feature
