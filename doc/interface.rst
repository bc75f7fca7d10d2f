=========================
GNF engine interface
=========================

This document gives what is seen at the ports and registers of ``gnf_engine``,
fully enough to verify the block from its pins. Formats of the stub and
candidate words and the network are in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``core_clk``
     - in
     - 1
     -
     - N
   * - ``fab_clk``
     - in
     - 1
     -
     - N
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous assertion
     - N
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous assertion
     - N
   * - ``stub_barrel_valid``, ``stub_barrel_last``
     - in
     - 1 each
     - ``core_clk``
     - W
   * - ``stub_barrel_data``
     - in
     - 32
     - ``core_clk``
     - W
   * - ``stub_endcap_valid``, ``stub_endcap_last``
     - in
     - 1 each
     - ``core_clk``
     - W
   * - ``stub_endcap_data``
     - in
     - 32
     - ``core_clk``
     - W
   * - ``candidate0_valid`` to ``candidate2_valid``
     - out
     - 1 each
     - ``core_clk``
     - E
   * - ``candidate0_data`` to ``candidate2_data``
     - out
     - 64 each
     - ``core_clk``
     - E
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hmastlock``, ``ahb_hready``
     - in
     - 1 each
     - ``fab_clk``
     - N
   * - ``ahb_haddr``
     - in
     - 13
     - ``fab_clk``
     - N
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - N
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3 each
     - ``fab_clk``
     - N
   * - ``ahb_hprot``
     - in
     - 4
     - ``fab_clk``
     - N
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - N
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - N
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``fab_clk``
     - N
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in each mode
     - N
   * - ``scan_in``
     - in
     - 16
     - shift clock of the chain
     - N
   * - ``scan_out``
     - out
     - 16
     - shift clock of the chain
     - N

Inputs are sampled on the rising edge of their clock. ``scan_en`` and
``scan_mode`` are 0 in functional operation. Before the chains are stitched,
``scan_out`` is tied low.

Stub streams
============

A stream has no ready. A word is taken in every cycle in which ``valid`` is
high, and ``last`` marks the final word of a stream event. The link rules, the
pairing window and the drop rules are in the specification. The engine takes
words only in cycles in which ``CONTROL.enable`` is 1. After the engine is
enabled, and after every core reset, each stream drops its words up to and
including the first ``last`` word, even when the stream was idle, so the first
event used is the one after that ``last`` word. When ``enable`` is cleared, stream events that are not yet
paired are dropped and counted, and paired events run to their candidates.

Candidate streams
=================

For every engine event, ``candidate0_valid``, ``candidate1_valid`` and
``candidate2_valid`` are high together for one cycle with the three candidate
words. Events leave in the order of their engine event numbers. A dropped
stream event gives no output. All three valids are low in every other cycle
and during a core reset.

AHB-Lite port
=============

The port is an AHB-Lite slave on ``fab_clk`` with 32-bit words. A transfer is
taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ
or SEQ). IDLE and BUSY transfers get a zero-wait OKAY response. Every taken
transfer is carried to ``core_clk`` and back, so its data phase has wait states
(``ahb_hreadyout`` low) until the core answers. ``ahb_hburst``, ``ahb_hprot``
and ``ahb_hmastlock`` are ignored, and a burst is served as single transfers.
An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high. A failed write changes nothing.

While ``fab_rst_n`` holds the slave in reset, ``ahb_hreadyout`` is 1,
``ahb_hresp`` is 0 and no transfer is taken. The first transfer whose address
phase falls on or after the fourth rising edge of ``fab_clk`` after
``fab_rst_n`` rises is served. The fabric side learns that the core has left
reset through a synchronizer, so a transfer that needs the core is served when
its address phase falls on or after the fourth rising edge of ``fab_clk`` after
the core reset ends. An earlier one is either served or answered with ERROR.
While the fabric side sees the core in reset, it waits at most 16 wait states
before the ERROR.

Memory map
==========

Addresses are byte addresses. Only aligned word transfers are served.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 to 0x00FF
     - registers
   * - 0x0800 to 0x0FFF
     - templates: T(a, b) at 0x0800 + 8 (16 a + b), bits 31:0 at +0 and bits 63:32 at +4
   * - 0x1000 to 0x1FFF
     - weights: macro c, set s, word w, bits 32 n + 31 to 32 n at 0x1000 + 0x800 c + 0x200 s + 0x20 w + 4 n

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x474E4601
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``enable``, [5:4] ``weight_set``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``busy``, [7:4] ``held``, one bit per weight set
   * - 0x010
     - ``EVENT_COUNT``
     - RO
     - 0
     - [15:0] engine events whose candidates were sent
   * - 0x014
     - ``UNPAIRED_COUNT``
     - RO
     - 0
     - [15:0] stream events dropped without a partner
   * - 0x018
     - ``STUB_DROP_COUNT``
     - RO
     - 0
     - [15:0] accepted stubs past the eighth of a stream event
   * - 0x01C
     - ``EDGE_DROP_COUNT``
     - RO
     - 0
     - [15:0] edges past the 64th of an event
   * - 0x040 + 8 s
     - ``SHIFT_A`` of set s
     - RW
     - 0
     - [3:0] ``proj1``, [7:4] ``sum1``, [11:8] ``update1``, [15:12] ``proj2``, [19:16] ``sum2``, [23:20] ``update2``, [27:24] ``hidden``, [31:28] ``score``
   * - 0x044 + 8 s
     - ``SHIFT_B`` of set s
     - RW
     - 0
     - [3:0] ``pt``

Unlisted bits read as 0 and are ignored on write. Addresses in the register
range that the table does not list are unmapped. Counters wrap at 65,536 and
are cleared only by a core reset. A read in the cycle of an increment returns
the value before or after it, and no increment is lost. ``busy`` is 1 while any stub is queued, any
stream event is open or waits for its partner, or any engine event is in
flight, up to the cycle of its candidate words. Words that a stream drops
after ``enable`` rises do not set it. ``held`` bit s is 1 while an event in compute uses weight set
s.

Responses
=========

A transfer gets ERROR, and has no effect, in each of these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Reason
   * - the core is in reset, unless the core returns while the transfer waits (interface, AHB-Lite port)
     - the registers and memories are behind the core reset
   * - ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0
     - only aligned words are served
   * - an unmapped address
     - no register or memory there
   * - a write to a read-only register
     - the register has no write function
   * - a template read or write while ``CONTROL.enable`` is 1 or ``STATUS.busy`` is 1
     - the edge finder owns the template macros while the engine runs
   * - a weight or shift write to a set whose ``held`` bit is 1
     - an event in flight reads that set

Every other transfer gets OKAY. A transfer refused by one of these rules
changes nothing. A transfer cut short by a core reset ends with ERROR, but a
write that the core had already done stays done, because the SRAM contents are
kept. Weight reads and writes to a set that is not
held are served while the engine runs. They wait for a cycle in which the lane
array does not read the weight macro, so the engine is never delayed.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB weight access and a lane pass on one weight macro
     - the pass reads first and the AHB access waits; a write to a held set is refused with ERROR
   * - AHB write of ``CONTROL.weight_set`` and an event starting compute in the same core cycle
     - the event takes the value from before the write
   * - AHB weight or shift write to set s and an event starting compute with set s
     - whichever is accepted first goes first: a write accepted earlier completes before the event starts, and a write checked in or after the cycle the event starts gets ERROR
   * - AHB write of a set's weights while another set is held
     - allowed; the event keeps its own set to its end
   * - stub write and candidate read-back on one stub buffer
     - the read-back goes first and the stub write waits in the stream queue
   * - ``last`` words of both streams in one cycle
     - they pair
   * - two ``last`` words on one stream inside the pairing window, with none on the other
     - the older event is dropped when the newer arrives
   * - a ``last`` on one stream arriving in the same cycle as a second ``last`` on the other stream, whose first ``last`` is still waiting
     - the arriving ``last`` pairs with the waiting one, and the second becomes the waiting event
   * - ``CONTROL.enable`` cleared during a stream event
     - the event is dropped and counted in ``UNPAIRED_COUNT``
   * - core reset during an AHB transfer
     - the transfer ends with ERROR once the fabric side sees the core in reset; a write that the core had finished stays written
   * - fabric reset during an AHB transfer
     - the transfer is abandoned; a request that had reached the core completes there, so a write is either wholly done or not done
   * - core reset during a stream event
     - the event is lost, and each stream drops words through its next ``last``, uncounted
   * - core reset while events are in compute, sorting or read-back
     - those events are lost and give no candidate words
   * - both resets together
     - each domain follows its own rule; the first transfer served is the first after both resets end

Resets
======

The end of each reset and its minimum length are in the specification. A
stimulus must hold a reset pin low for at least its minimum length. Stub words
are taken from the fourth rising edge of ``core_clk`` after ``core_rst_n``
rises. An AHB transfer whose address phase comes earlier than the fourth
rising edge of ``fab_clk`` after ``fab_rst_n`` rises is not taken.
