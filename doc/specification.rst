=====================================
GNF engine specification
=====================================

The GNF engine is the overlap-region muon graph-network fusion engine of the
Level-1 muon trigger ASIC. One engine takes the stubs of one bunch crossing of
one overlap sector, builds a graph of up to 16 nodes, runs two message-passing
layers and an output head on an array of 32 INT8 multiply-accumulate lanes, and
sends its three best candidates out. The trigger is time-multiplexed, so a new
crossing reaches an engine every 350 cycles of the compute clock. The ASIC
carries fourteen engines.

The engine is delivered as one flat ASAP7 hard macro, ``gnf_engine``, closed at
1.002 GHz (0.998 ns) at SS, 0.63 V, 100 C with on-chip variation. Ports,
registers and the AHB memory map are given in the interface description. The
Python reference model under ``model/`` is the executable form of this
document, and every result of the engine is bit-exact against it.

Targets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Compute clock ``core_clk``
     - 0.998 ns (1.002 GHz, 25 times the bunch-crossing clock)
   * - Fabric clock ``fab_clk``
     - 4.0 ns (250 MHz), asynchronous to ``core_clk``
   * - Uncertainty
     - 30 ps setup, 8 ps hold
   * - Port budgets
     - stub inputs 400 ps, candidate outputs 500 ps, AHB 1.8 ns each way
   * - Modes
     - ``func`` (both clocks at speed) and ``shift`` (scan shift, both clocks at 10 ns)
   * - Corners
     - setup and hold at SS 0.63 V 100 C, hold also at FF
   * - Event interval
     - one event every 350 cycles, sustained
   * - Latency
     - at most 400 cycles from an event's last stub to its candidates
   * - Outline
     - 2:1 landscape rectangle, 56% starting utilization, frozen at the RTL freeze (die 229.50 x 114.75 um)
   * - Routing
     - signals on M1 to M7, M8 and M9 for power only
   * - Threshold voltage
     - LVT and SLVT from the repair stages, SLVT on at most 25% of cells; after the ECO, RVT wherever timing allows (Power)
   * - Power
     - judged at SS on the workload; leakage at most half of release 1.2's (1.118 mW), and the total below release 1.2's by at least the leakage saved
   * - Static IR drop
     - under 3% per rail, with 4 mW per 64x256, 2 mW per 128x64 and 1.5 mW per 256x32 macro

Data flow
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``stub_input`` (two)
     - registers a stub stream at the port, frames its events and queues the accepted stubs
   * - ``node_builder``
     - pairs barrel and endcap events, converts stubs to node records, writes the stub buffers
   * - ``edge_finder``
     - walks the 120 node pairs against the template macros and fills the adjacency matrix
   * - ``node_file``
     - the working copy of the node records: features h, projections P and message sums S
   * - ``edge_gather``
     - forms the messages of each destination node through the gather crossbar
   * - ``weight_fetch``
     - reads the weight macros and registers the word at the macro and at each lane cluster
   * - ``mac_array`` and ``mac_lane``
     - 32 INT8 multiply-accumulate lanes in two clusters of 16
   * - ``sequencer``
     - runs the passes of the network and hands events from the front end to the array
   * - ``candidate_sorter``
     - keeps the three best nodes, reads their stub words back and drives the candidate streams
   * - ``ahb_slave``, ``ahb_bridge``, ``config_regs``
     - AHB-Lite slave on ``fab_clk``, the crossing to ``core_clk``, and the registers and memory access
   * - wrappers
     - ``sram_256x32``, ``sram_128x64``, ``sram_64x256``, ``clock_gate``, ``sync_cell``, ``reset_sync``

Everything but the AHB slave runs on ``core_clk``, the six SRAM macros
included.

Stub word
=========

Both stub streams carry 32-bit words with the same fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - ``layer``
     - station layer within the detector, 0 to 7
   * - 28:24
     - ``chamber``
     - chamber number in the sector, 0 to 31
   * - 23:13
     - ``local_phi``
     - position across the chamber, unsigned
   * - 12:6
     - ``local_eta``
     - position along the chamber, unsigned
   * - 5:3
     - ``bend``
     - bending angle, two's complement
   * - 2:0
     - ``quality``
     - 1 to 7 for a stub, 0 for the null marker

A word with ``quality`` 0 is a null word and never becomes a node. A stream
with no stubs in an event sends one null word with ``last``.

Events and pairing
==================

A stream event is the run of valid words up to and including the word with
``last``. Words need not be on consecutive cycles. The link guarantees two
rules, and every figure in this document holds only while they hold:

* the ``last`` words of the barrel and endcap events of one crossing arrive
  within 64 cycles of each other (the pairing window);
* for any events k and k+m, the later ``last`` of event k+m arrives at least
  350m - 64 cycles after the later ``last`` of event k (one event per
  350-cycle slot, with a jitter of up to 64 cycles inside the slot).

An accepted stub is a valid, non-null word. Each stream keeps the first eight
accepted stubs of its event. Further accepted stubs of the event are counted in
``STUB_DROP_COUNT`` and discarded. The kept stubs, the ``last`` marker and the
arrival cycle of the ``last`` word enter the stream's queue of nine entries.

Pairing is decided on the arrival cycles of the ``last`` words. A barrel event
and an endcap event pair when their ``last`` words arrive within 64 cycles of
each other, both cycles included. A stream event whose ``last`` word has found
no partner 64 cycles after its arrival is dropped and counted in
``UNPAIRED_COUNT``. ``last`` words that arrive in the same cycle pair. In each
cycle a newly arrived ``last`` first pairs with the other stream's waiting
``last``. Only then does a newly arrived ``last`` replace a waiting one on its
own stream, and the replaced event is dropped and counted. A paired crossing is an event of the engine and
takes the next engine event number, which counts paired events from 0 after a
core reset and wraps at 256.

Stream queue overflow
---------------------

Words are taken only in cycles in which ``CONTROL.enable`` is 1. When
``enable`` falls, every open stream event is dropped and counted in
``UNPAIRED_COUNT``, and a closed one that still waits for its partner is
dropped and counted when its pairing window ends. Paired events already in
the engine run to their candidates. After
``enable`` rises, and after every core reset, each stream drops its words up to
and including its first ``last``. These words and that event are not counted.

Under the link rules a stream queue holds at most one whole event beyond the
one being built. An event whose ``last`` waits for the pairing verdict has
left its queue and is still the one being built, so the next event has the
whole queue. If a kept stub arrives while fewer than two queue entries are
free, the stub is discarded, the stream drops every word up to and including
its next ``last``, and the partial event in the queue is closed as dropped.
That ``last`` takes no part in pairing, so the other stream's event of that
crossing is also dropped at the end of its window. Both drops are counted in
``UNPAIRED_COUNT``. The discarded stub and the words dropped on the way to
the next ``last`` are not counted, since ``STUB_DROP_COUNT`` counts only kept
stubs past the eighth. The reference model
covers traffic within the link rules only.

Node records
============

Nodes 0 to 7 are the kept barrel stubs in arrival order and nodes 8 to 15 the
kept endcap stubs in arrival order. A node that was not filled is absent. Each
node has a 4-bit layer (``{stream, layer}``, with barrel 0 and endcap 1), a
12-bit sector phi, a 10-bit sector eta and eight INT8 features. The sector
geometry is fixed.

In these tables, layer is the stub word's 3-bit ``layer``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Barrel stub
     - Endcap stub
   * - phi
     - 96 chamber + floor(local_phi / 8)
     - 96 chamber + floor(local_phi / 8) + 48
   * - eta
     - 3 local_eta + 16 layer
     - 1000 - 4 local_eta - 16 layer

.. list-table::
   :header-rows: 1

   * - Feature
     - Value
   * - h0
     - floor(phi / 32) - 64
   * - h1
     - floor(eta / 8) - 64
   * - h2
     - 16 bend
   * - h3
     - 16 quality - 64
   * - h4
     - 16 layer - 56
   * - h5
     - -64 for barrel, +64 for endcap
   * - h6
     - 16 (local_phi mod 8) - 56
   * - h7
     - 8 (local_eta mod 16) - 60

Every feature lies in -128 to 127. An absent node has all features 0.

Each kept stub word is written to its stream's stub buffer at address
``{slot, index}``, where ``index`` is the stub's position in its stream event
(0 to 7) and ``slot`` is a 5-bit count of the stream's events, incremented when
an event is closed, paired or dropped. A stub word therefore stays in the
buffer for 32 events of its stream.

Edge templates
==============

A template T(a, b) is a 64-bit word for the directed edge from a source node of
layer a to a destination node of layer b.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``dphi_min``, signed
   * - 31:16
     - ``dphi_max``, signed
   * - 47:32
     - ``deta_min``, signed
   * - 63:48
     - ``deta_max``, signed

The edge s to d exists when ``dphi_min <= phi_d - phi_s <= dphi_max`` and
``deta_min <= eta_d - eta_s <= deta_max``. A template with a minimum above its
maximum allows no edge.

The edge finder walks the 120 pairs (i, j) with i < j in the order (0, 1),
(0, 2) up to (0, 15), then (1, 2) and so on to (14, 15). A pair with an absent
node gives no edge. For each pair it tests the edge i to j with T(layer_i,
layer_j) and then the edge j to i with T(layer_j, layer_i). The first 64 edges
found in this order are kept in the adjacency matrix. Later edges are counted
in ``EDGE_DROP_COUNT`` and discarded. In this order the in-edges of every
destination are met in ascending source order.

Template storage
----------------

The 256 templates are stored in the two 128x64 macros so that both directions
of a pair are read at one address in one cycle. For an ordered layer pair
(a, b), let d = (b - a) mod 16.

.. list-table::
   :header-rows: 1

   * - Case
     - Macro
     - Address
   * - d in 1 to 7
     - ``u_template0``
     - ``{a, d[2:0]}``
   * - d in 9 to 15
     - ``u_template1``
     - ``{b, (16 - d)[2:0]}``
   * - d = 8 and a < 8
     - ``u_template0``
     - ``{a, 3'b000}``
   * - d = 8 and a >= 8
     - ``u_template1``
     - ``{b, 3'b000}``
   * - d = 0 and a < 8
     - ``u_template0``
     - ``{1'b1, a[2:0], 3'b000}``
   * - d = 0 and a >= 8
     - ``u_template1``
     - ``{1'b1, a[2:0], 3'b000}``

The AHB port sees the templates as one table in (a, b) order, and the
configuration logic applies this mapping. For a node pair the edge finder reads
the address of T(layer_i, layer_j) from both macros. Outside the d = 0 case,
the macro that holds T(layer_i, layer_j) returns it and the other returns
T(layer_j, layer_i). For d = 0 both directions use the one template.

Network
=======

The network runs on the node features h of an event. All arithmetic is on
signed integers and is exact: the 24-bit accumulators cannot overflow with
INT8 operands and at most 17 terms.

Requantization of an accumulator value x by a shift s gives
``r(x, s) = floor((x + 2^(s-1)) / 2^s)`` for s from 1 to 15 and ``x`` for
s = 0, that is an arithmetic shift that rounds half up. ``sat8`` clamps to
-128 to 127, ``sat12`` to -2048 to 2047 and ``satu9`` to 0 to 511.
``relu`` takes the larger of the value and 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation, for every node n and output feature o
     - MACs
   * - layer l projection
     - P[n][o] = sat8(r(sum_k Wp_l[o][k] h[n][k], s_proj_l))
     - 1,024
   * - layer l gather
     - S[d] = 0, then for each in-edge s of d in ascending s, S[d][o] = sat12(S[d][o] + P[s][o] - P[d][o])
     - none
   * - layer l update
     - h[n][o] = relu(sat8(r(sum_k Wu_l[o][k] x[n][k], s_update_l)))
     - 2,176
   * - head hidden
     - g[n][o] = relu(sat8(r(sum_k Wh1[o][k] h[n][k], s_hidden)))
     - 1,024
   * - head output
     - score[n] = sat8(r(sum_k Wh2[0][k] g[n][k], s_score)) and pt[n] = satu9(r(sum_k Wh2[1][k] g[n][k], s_pt))
     - 256

Layers run for l = 1 and then l = 2 with the same adjacency matrix. The update
input x has 17 entries: x[n][k] = h[n][k] for k from 0 to 7, x[n][8 + f] =
q[n][f] = sat8(r(S[n][f], s_sum_l)) for f from 0 to 7, and x[n][16] = 64, which
multiplies the bias weight. The message P[s][o] - P[d][o] has nine bits. Each
message is saturated into the sum on its own, so the order of the in-edges
matters: with S = 1,900 and messages +227 and then -28 the sum is 2,019, where
one saturation of the pair would give 2,047.

The total is 7,680 multiply-accumulates per event. ``pt`` is in steps of
0.5 GeV. All weights and shifts of an event come from one weight set.

Weight memory
=============

Each 64x256 weight macro holds four weight sets of 16 words. Set s occupies
words 16s to 16s + 15. ``u_weight0`` holds the rows of output features 0 to 3
and ``u_weight1`` those of 4 to 7. Byte 8 o' + k of a word (bits 64 o' + 8 k + 7
down to 64 o' + 8 k) holds the weight of local output o' (0 to 3, feature
4c + o' in macro c) and input k.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Wp_1, inputs 0 to 7
   * - 1, 2
     - Wu_1, inputs 0 to 7 and 8 to 15
   * - 3
     - Wu_1 bias (input 16) at byte 8 o'; other bytes unused
   * - 4
     - Wp_2
   * - 5, 6, 7
     - Wu_2, as words 1 to 3
   * - 8
     - Wh1
   * - 9
     - Wh2, score row at bytes 0 to 7 and pt row at bytes 8 to 15, written alike into both macros; with different copies the head output is undefined
   * - 10 to 15
     - unused

The nine shifts of a set are held in the set's two shift registers. An event
takes the set index from ``CONTROL.weight_set`` when its compute starts and
uses that set's weights and shifts to its end. A set is held from the cycle in
which the event starts compute, that cycle included, until its head results
are handed to the sorter. Compute does not start with a set while an AHB write
to that set's weights or shifts has been accepted and not yet completed, so a
write is either wholly before an event's use of the set or refused.

Lane array
==========

The array has 32 lanes in two clusters of 16. Lane j is in cluster c = j / 16
(north cluster 0, south cluster 1, beside ``u_weight0`` and ``u_weight1``). For
the 8-output passes lane j computes output feature 4c + (j mod 4) of node slot
(j / 4) mod 4, so a pass covers the four nodes of one group (nodes 4g to
4g + 3). A pass takes K cycles, 8 for projections and the hidden layer and 17
for updates. For the head output, lane j takes node 8c + (j mod 16) / 2 and
output j mod 2, so one 8-cycle pass covers all 16 nodes.

Each lane multiplies an INT8 operand by an INT8 weight and accumulates into a
24-bit register, which is cleared by the first product of a pass. The
accumulate add with its clear multiplexer is a one-cycle loop. At the end of a
pass the accumulator is requantized, saturated, passed through ReLU where the
step asks for it, and written back to the node file.

The weight word is registered at the macro and again at each cluster, so no
wire of the 256-bit word crosses the array in one cycle.

Schedule
========

The sequencer runs the passes of one event in this order. Each step starts as
soon as its inputs are written.

#. The edge finder starts its walk as soon as the building copy holds a
   complete paired event, whether or not compute has taken the event. The
   adjacency it builds is the second adjacency buffer.
#. Compute starts when the building copy holds a complete event and the working
   copy is free, that is, when the previous event's head output pass has
   written its results to the sorter. The features are copied into the working
   copy.
#. Layer 1 projection, four passes, while the edge finder works.
#. Once the adjacency matrix is complete and P is written, layer 1 gather. The
   four destination groups are gathered in order of readiness, fewest in-edge
   cycles first, and the update pass of a group starts as soon as its sums are
   complete and the array is free.
#. Layer 2 projection, four passes, in the same group order, once every layer 1
   gather is done.
#. Layer 2 gather and update, as layer 1.
#. Head hidden, four passes, once every layer 2 gather is done, in the order
   of the layer 2 updates, so that each pass reads features already written.
#. Head output, one dense pass.
#. Sorting, read-back of the stub words and output.

The gather of a destination takes one cycle for each two in-edges, and one
cycle when it has none. Two messages are added in one cycle, one after the
other, each with its own 12-bit saturation.

The worst event has 16 nodes arriving in the last 8 cycles and 15 in-edges
into each of nodes 0, 4, 8 and 12, so that every destination group needs 11
gather cycles and no update can hide a gather. An event with 60 edges into
nodes 0 to 3 needs 32 gather cycles in one group but hides them under the
updates of the other three, and ends 7 cycles earlier. The budget of the worst
event, with cycle 0 at the later ``last`` word, is below. These figures are
estimates until the testbench measures them.

.. list-table::
   :header-rows: 1

   * - Step
     - Ends by cycle
   * - node records complete
     - 4
   * - layer 1 projection
     - 42
   * - edge finder, 120 pairs
     - 128
   * - layer 1 gather and update
     - 212
   * - layer 2 projection
     - 244
   * - layer 2 gather and update
     - 328
   * - head hidden and output
     - 373
   * - sort, read-back, output
     - 388

The working copy is held from compute start to the head output, so it is free
about 373 cycles after an event's later ``last``. Because the walk runs on its
own, the next event, whose ``last`` comes at least 286 cycles later, can take
the working copy up to 87 cycles after its own ``last`` and still finish its
layer 1 projection before its walk ends. Its latency is then that of a single
event, and no backlog builds up.

Node records have two copies. The building copy in the front end is filled as
stubs arrive and is read by the edge finder. The working copy holds h, P (and
later g) and S of the event in compute. The adjacency matrix is double
buffered. The stream queues hold the next event's stubs while the building
copy is still in use.

Candidate sorter and output
===========================

The sorter takes the score and pt of every present node after the head output
pass and keeps the three present nodes with the highest score, ties going to
the lower node index. It reads their stub words back from the stub buffers,
where read-back has priority over stub writes, and sends one word on each of
the three candidate streams in the same cycle. ``candidate0`` carries the best
node. Every engine event gives exactly one such cycle, in event order, and a
stream with no candidate sends a word with ``present`` 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - ``present``
   * - 62:59
     - node index
   * - 58:51
     - engine event number
   * - 50:42
     - ``pt``
   * - 41:34
     - ``score``
   * - 33:32
     - 0
   * - 31:0
     - the stub word of the node

A word with ``present`` 0 carries the event number and zeros elsewhere.

Latency is counted from the cycle of the later ``last`` word of the event to
the cycle of its candidate words.

Clocks, resets and test
=======================

``core_clk`` clocks the whole engine but the AHB slave, which runs on
``fab_clk``. The only crossing is the request and acknowledge handshake of the
AHB bridge. The fabric side holds address, control and write data stable while
its request is high, and the core side holds read data and response stable
while its acknowledge is high. Request, acknowledge and the core's ready flag
cross through two-stage ``sync_cell`` synchronizers.

Each reset pin asserts asynchronously. Its ``reset_sync`` drives a plain
distribution flip-flop, and all functional flip-flops of the domain use that
flip-flop's output as a synchronous reset, so assertion is also synchronous
and all registers of a domain leave or enter reset on one clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - In reset
     - Minimum low time
   * - ``core_rst_n``
     - from the second ``core_clk`` rising edge after the pin falls until the third rising edge after it rises
     - 16 ns, so that the fabric side sees the core leave service
   * - ``fab_rst_n``
     - from the second ``fab_clk`` rising edge after the pin falls until the third rising edge after it rises
     - 12 ns (three ``fab_clk`` cycles)

A core reset alone clears every event in flight, the registers and counters,
the stream queues and the pairing state. Candidate streams stay idle in reset.
The SRAM contents are kept. After the reset each stream drops its words up to
and including the first ``last`` word that it sees, so a partial event is never
used. While the core is in reset the AHB port answers every transfer with
ERROR, unless the core returns while the transfer waits (interface, AHB-Lite
port).

The core returns one level to the fabric, ``active``, which is high from the
cycle the core takes a request until its acknowledge has fallen again. The
fabric raises a request only while it sees ``active`` low. After a core reset
the core takes no request until it has sampled the request low, so a request
left over from before the reset is never carried out. The fabric withdraws a
request in the first cycle of an ERROR response.

A fabric reset alone returns the AHB port to idle. A request that the core has
already taken completes in the core. The handshake's address and data
registers have no reset and hold their value through a fabric reset. After the
fabric reset the slave waits for ``active`` to fall before it starts a new
request, stretching the transfer with wait states.

Every clock gate is an ICGx1 cell behind the ``clock_gate`` wrapper, with its
test enable on ``scan_en``. Every gate enable is forced on while its domain is
in reset, so gated registers see the synchronous reset.

For test, every flip-flop is a scan flip-flop (SDFHx1) but those inside the
reset synchronizers and the first stage of each clock-crossing synchronizer,
so that no chain ends on a synchronizer's first stage. Sixteen chains are stitched by location within clock-gate
branches. Chain 15 holds the ``fab_clk`` flip-flops and chains 0 to 14 the
``core_clk`` ones. In ``scan_mode`` the reset synchronizers are bypassed, so
each domain's reset comes straight from its pin.

Clock tree
----------

Both trees start at their pins on the north edge (``core_clk`` at x = 166.3
um, ``fab_clk`` at x = 163.0 um). The ``core_clk`` tree drives 11,259
registers, the six SRAM clock pins and 100 clock gates over a core of 225 x
113 um. The ``fab_clk`` tree drives 95 registers and one clock gate of the
AHB slave along the north edge. ``flow/cts.tcl`` builds the tree from the levels below, and finds each
object by its place in the tree rather than by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Drives
     - Wire rule
   * - root
     - one BUFx24 3 um inside each clock pin
     - the root wire to the top of the tree (about 110 um for ``core_clk``)
     - default
   * - trunk
     - BUFx24 at the branch points of an H-tree over the register region, at most 40 um apart, halving the region alternately across and along the die
     - the next trunk level, the builder's delay buffers and the clock gates
     - default
   * - delay buffers
     - BUFx24, placed by the builder and then moved to the middle of the box around their driver and sinks
     - gated branches, whose arrival they balance against the free registers
     - default
   * - clock gates
     - ICGx4 (100 on ``core_clk``, one on ``fab_clk``), each near its enable logic
     - a BUFx24 beside the gate, which starts an H-tree of the branch
     - default
   * - copies of long upper buffers
     - a copy of the same size as the buffer, at the middle of its part
     - part of the sinks of a buffer fed by another buffer whose sinks spread over more than 60 um, halved along the longer side until each part spans at most 60 um
     - default
   * - branch buffers
     - BUFx24 at the centre of up to 14 fF of leaf inputs within 40 um
     - leaves of a branch whose new leaves would load their parent with more than 14 fF, or spread over more than 120 um
     - default
   * - leaves
     - BUFx8 or BUFx24, at the centre of their registers
     - at most 16 registers within 25 um
     - default
   * - SRAM clock buffers
     - one BUFx12f beside each macro's clock pin
     - the macro's clock pin, from the net two levels above the nearest free leaf
     - default

The RTL instantiates every clock gate as an ICGx1 behind the ``clock_gate``
wrapper. The tree stage sizes each to ICGx4, which has the same clock pin
capacitance and four times the drive: an ICGx1 needs about 70 ps at SS to
drive one 5.8 fF load. Above the leaves a buffer drives up to 16 buffer
inputs of 2.3 fF, so every buffer there is a BUFx24, which has the input
capacitance of a BUFx12f and twice its drive. The root buffer keeps the root
wire off the port, which the chip drives with at most a BUFx4.

The builder stops halving a region once it holds 15 sinks or fewer, however
wide it is. A gated branch with few registers then gets leaves whose
registers lie far apart (up to 96 um in the node builder). Where a net
drives only leaves and one of them spans more than 25 um, the stage clusters
the registers of all its leaves again by place. A gated branch thus keeps
its depth, and no register waits a stage longer than its neighbours.

The builder leaves its delay buffers and trunk buffers at the branch point
of their parent, not among their sinks. In run r29 one delay buffer drove
twelve leaves over the west third of the die from its middle (208 um of
wire), and the BUFx24 beside each node-builder gate drove 12 to 17 new leaves
over most of the west half (up to 276 um); their sinks read up to 150.7 ps at
SS once routed. So every buffer above the leaves except the root buffers is
moved to the middle of the box around its driver and its sinks, lowest level
first and then once more, so that each parent sees its children in place;
and a branch whose new leaves spread over more than 120 um gets branch
buffers even when their load is under 14 fF. Before the moves, a buffer
above the leaves whose sinks spread over more than 60 um is copied, and each
copy drives one part of the sinks, so that the branch keeps its depth while
no upper net spans half the die. A buffer fed by a clock gate is not copied,
because the gate would then drive the long wire: copied in run r31, the
node builder's gated branches arrived up to 53 ps after the free registers.
Routed alone as a ranking, the tree nets of the moved and copied tree read
at most 63.0 ps at SS, against 75.2 ps with the moves and branch buffers
only and 105.3 ps for the tree of run r29 (run r32's record).

Every tree net keeps the default wire rule. Release 1.2 gave the nets
above the leaves and the root nets twice the spacing on M4 to M7 (twice the
width is not a legal width in this kit, and M2 to M7 are rectangle-only).
That rule made each detailed-route iteration about three times slower and
added a quarter more router markers, most of them on M4 to M7 (runs r40 to
r42). Routed without it, the same tree read 85.9 ps at worst at SS, 52.0 ps
at the register clock pins at TT and 37.9 ps of port skew (runs r46 and
r47, release 1.3), against
94.6, 50.2 and 31.1 ps with it (run r37).

The SRAM clock pins are driven one tree level above the registers' leaves,
so each macro takes its clock ahead of the registers that feed it. This
meets the macros' 50 ps hold time with few hold buffers and costs setup into
the macros, which has over 300 ps at SS.

Slew
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Limit
     - Target
   * - every pin of both trees, at SS, TT and FF in both modes
     - 100 ps
     - 80 ps at SS
   * - register clock pins
     - 60 ps at TT
     - 57 ps at TT

Every pin of both trees, from the tree buffers and clock gates to the
register and SRAM clock pins, must stay at or under 100 ps at every corner
in both modes. The limit is one tenth of the 998 ps ``core_clk`` period and
is set in the constraints as the clock-path transition limit of
``core_clk`` and ``fab_clk``. The timer holds that limit but does not check
it on a propagated tree, so the project measures it on the final layout
with its own check (``check_clock_transition``). The register clock pins
have the sign-off limit of 60 ps at TT.

The tree is built at the slow corner against both targets, 20% under the
limit for every pin and 5% under it for register pins. The routed slew of a
pin moves by a few picoseconds when the block is routed again, and a chip
that places the block fourteen times times its tree with the block's own
figures, so a pin at a limit would fail at the first change.

In release 1.2 (run r37) every pin of both trees is inside the limit at every
corner in both modes: the worst is a buffer input under the sorter's result
gate at 94.6, 93.0 and 95.7 ps at SS, TT and FF. The register clock pins read
50.2 ps at TT, inside the target. The 80 ps target at SS is missed on eight
buffer inputs, six of them on two nets that the buffer beside a clock gate
drives (behind the sorter's result gate and node 2's gate), since a buffer
fed by a gate is not copied; run r37's record names all eight. The tree of
run r29, the plan before the moves and copies, read 150.7 ps at SS.

Routed without the double-spacing rule (release 1.3, runs r46 and r47),
the worst pin reads 85.9, 82.5 and 84.8 ps at SS, TT and FF,
and the register clock pins 52.0 ps at TT. The 80 ps target at SS is then
missed on 18 buffer inputs instead of eight, all between 80.2 and 85.9 ps:
node-file leaf parents behind the group gates, the sorter's result gate and
the upper buffers of the ``fab_clk`` register tree.

Release 1.3.1 (run r51) builds the same plan on a new placement. Every pin
is inside the limit at every corner in both modes, and the register clock
pins read 40.4 ps at TT. The worst pin is 98.1, 95.2 and 95.9 ps at SS, TT
and FF, the input of a buffer under the sequencer's event gate, 1.9 ps
under the limit at SS. The 80 ps target at SS is missed on 10 buffer inputs:
four under the sequencer's event gate (82.5 to 98.1 ps), a leaf under the
sorter's result gate (96.9 ps) and five node-file leaf parents behind the
group gates (80.5 to 87.7 ps).

Skew
~~~~

Skew within the block is budgeted only where it meets a limit:

* At the ports, every register on a port path must lie within 5% of the
  period (49.9 ps) of the mean arrival, since the port budgets count from
  that mean. Scan-chain ends count as port registers.
* Internally, skew is left to timing repair. Run r08 showed that the tree's
  own skew helped its worst setup paths slightly and that derates, not
  skew, set the hold repair.

Insertion costs a flat block nothing by itself. What it costs is the 5%
derate on the part of the tree that launch and capture do not share, which
run r08 measured at 13.7 ps on its worst path, against the 30 ps setup
uncertainty that covers jitter and margin.

The builder balances each gated branch against the free registers only
roughly. After the tree the stage moves each gate's branch toward the mean
of the free registers: an early gate gets BUFx4 delay buffers ahead of its
clock pin, and a late one skips the builder's delay buffers ahead of it.

The trees of release 1.2 (run r37, the sign-off command's clock figures and
the read-back of the views; estimates, since the SRAM views are typical
only), with release 1.1's (run r24) where they were read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``fab_clk``
     - Release 1.1, ``core_clk``
   * - mean insertion at the registers, SS / TT / FF
     - 330.0 / 258.3 / 217.3 ps
     - 186.6 / 145.0 / 121.5 ps
     - 344.5 / 256.2 / 207.1 ps
   * - earliest to latest register, SS
     - 264.9 to 386.2 ps
     - 162.8 to 189.5 ps
     - 243.8 to 383.6 ps
   * - skew, SS
     - 90.1 ps
     -
     - 93.3 ps
   * - port skew, SS / TT / FF (limit 49.9 ps on ``core_clk``, 200 ps on ``fab_clk``)
     - 31.1 / 26.7 / 24.0 ps
     - 6.5 / 10.7 / 13.3 ps
     - 42.7 ps at SS
   * - clock pin capacitance, SS
     - 2.85 fF
     - 2.57 fF
     - 18.56 fF
   * - clock network power on the workload, SS
     - 4.08 mW, both trees
     -
     - not read

Earlier trees
~~~~~~~~~~~~~

Releases 1.0 and 1.1 used the builder's tree on BUFx12f with the default
wire rule, ICGx1 gates, and leaves split under the leaf where the placement
estimate read over 50 ps. Their worst register clock pin read 59.9 ps at TT
and their worst tree buffer input 121.3 ps at SS. A lower split threshold
(run r14) and a split at the leaf's own level (run r22) met 57 ps at the
register pins but broke the port skew limit. Run r27 judged eleven plans for
the present tree at global route, and gives their figures.

Power
=====

Power is judged at SS on the testbench's ``workload`` test, with the
extracted parasitics of the routed block. The simulation runs 30,155.27 ns
(the sign-off's ``workload_ns``, 30,216 ``core_clk`` cycles at 0.998 ns, with
``fab_clk`` at 4 ns). It begins with the one-time load of 651 AHB writes,
which fills the first 62.7% of it, and then runs 30 events of 350 cycles
each. The event window, from the first stub word to the last candidate word,
runs from 18,903.6 to 29,612.2 ns (10,730 cycles). The sign-off's figure,
over the whole simulation, is the signed-off one. The figures over the event
window are those of a trigger that runs events without pause, and come from
``make window_power``, which simulates the same bench run on the final
netlist, traces the activity over each window and reads the power with the
same views and parasitics; over the whole simulation it reads release 1.3's
power within 0.03% of the sign-off's (42.190 against 42.202 mW). The
total is the sum over the instances plus a fixed figure for each SRAM (4.0 mW
for a 64x256, 2.0 mW for a 128x64 and 1.5 mW for a 256x32 macro, 15.0 mW for
the six). The fixed figures come on top of the SRAMs' own fakeram7 Liberty
power, so the SRAMs are counted twice, and both parts rest on typical-only
views: every power figure here is an estimate. Leakage, internal and switching
power are the instance sums without the fixed figures.

The tables below were printed by ``scripts/power_breakdown.py`` from the power
report of the sign-off run and the cell kinds that ``flow/power_kinds.tcl``
reads from the routed database. The TT column comes from the sign-off's power
group run at TT on the same layout and workload, for reference only.

Release 1.2
-----------

Release 1.2 (run r37) takes 43.73 mW at SS, 2.24 mW of it leakage. The SRAMs
take 32.02 mW (17.02 mW from their views, 0.77 mW of it leakage, and the
15.0 mW fixed figures). The standard cells take 11.71 mW, 1.46 mW of it
leakage.

.. list-table:: Power by kind of cell, release 1.2
   :header-rows: 1

   * - Kind
     - Cells
     - Leakage SS (mW)
     - Total SS (mW)
     - Leakage TT (mW)
     - Total TT (mW)
   * - registers
     - 11,352
     - 0.278
     - 4.210
     - 0.032
     - 4.832
   * - clock tree buffers (root, upper, leaf, SRAM), dummy loads
     - 1,840
     - 0.157
     - 4.038
     - 0.015
     - 4.777
   * - clock gates
     - 101
     - 0.005
     - 0.046
     - 0.000
     - 0.041
   * - hold buffers
     - 2,053
     - 0.020
     - 0.031
     - 0.002
     - 0.016
   * - other combinational cells
     - 64,795
     - 1.003
     - 3.383
     - 0.122
     - 3.000
   * - SRAMs, views
     - 6
     - 0.773
     - 17.020
     - 0.773
     - 17.020
   * - SRAMs, fixed figures
     - 6
     -
     - 15.000
     -
     - 15.000
   * - total
     - 80,147
     - 2.237
     - 43.728
     - 0.945
     - 44.686

Taps and fillers (262,809 cells) have no power in the views. By flavour, the
LVT cells take 1.098 mW of leakage at SS and the 5,467 SLVT cells 0.365 mW,
a quarter of the standard cells' leakage from 7% of them. No cell is RVT.

.. list-table:: Standard-cell power by unit at SS, release 1.2
   :header-rows: 1

   * - Unit
     - Cells
     - Leakage (mW)
     - Total (mW)
   * - ``u_mac_array``
     - 32,410
     - 0.569
     - 5.304
   * - ``u_node_file``
     - 14,955
     - 0.258
     - 1.242
   * - ``u_edge_gather``
     - 11,754
     - 0.202
     - 0.932
   * - ``u_edge_finder``
     - 4,517
     - 0.075
     - 0.535
   * - ``u_node_builder``
     - 2,600
     - 0.079
     - 0.378
   * - ``u_weight_fetch``
     - 5,217
     - 0.083
     - 0.344
   * - ``u_sorter``
     - 2,722
     - 0.056
     - 0.254
   * - stub inputs, configuration, sequencer, AHB, resets
     - 5,229
     - 0.114
     - 0.760
   * - shared clock tree and nets
     - 737
     - 0.029
     - 1.958

A cell without a unit in its name takes the unit of the named cells that its
output reaches first, or else of those that drive it. The 737 cells left are
the shared upper clock tree, leaf buffers whose registers lie in several
units, and the reset and scan-enable distribution.

Of the 11,352 register clock pins, 7,964 (70.2%) lie behind one of the 101
clock gates. No gate is enabled in more than 13.8% of the workload's cycles
(``u_edge_finder.u_capture_gate``), and most in under 2%, so the gated
registers take 0.41 mW. The 3,388 free-running registers take 3.80 mW, nine
tenths of the register power, and 1,792 of them are the MAC lanes' operand,
weight, product and accumulator registers.

Threshold-voltage recovery
--------------------------

The repair stages build every path from LVT and SLVT cells, including the
many with over 200 ps of slack at SS. After the ECO, ``flow/vt_swap.tcl``
swaps cells of the routed block to a slower flavour of the same function and
size (SLVT to LVT to RVT). The three flavours share each cell's footprint,
pins and routing, so the swap moves no cell and no wire and needs only a new
GDS. In the kit's SS views a DFFHQNx1 leaks 131 nW in SLVT, 20.6 nW in LVT and
3.1 nW in RVT.

The stage reads the ECO's database with the RVT views beside the others and
its own extraction, with SS, TT and FF loaded and the flow's constraints. The
cells of the clock trees (root, upper, leaf and SRAM clock buffers, clock
gates and the builder's dummy loads) keep their flavour, because it sets
insertion and skew. Registers, hold buffers and all other cells may swap.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Setup at every endpoint, every corner
     - at least 20 ps, the ECO's setup margin
   * - Hold, each corner
     - the worst endpoint not below its value before the swap
   * - Order
     - most setup slack through the cell first, straight to RVT in batches, then SLVT to LVT, then one cell at a time until no cell qualifies
   * - A single swap stands
     - every pin whose paths it can change (the cell's own, the drivers of its inputs, and for a register the registers on its clock net) keeps 20 ps of setup, and keeps its hold slack or at least the worst hold of any corner before the swap
   * - A miss after a batch
     - the swaps on the path are taken back (for hold, also those on its nets and clock nets); where none of those was swapped, the drivers of the other inputs of the path's cells

The stage then reads setup at SS in each sign-off mode in a session of its
own and fails under 20 ps. It writes its swap list (``reports/vt_swap.tsv``)
and a summary (``reports/vt_swap.txt``). The own check ``check_vt_swap``
compares the stage's DEF with the ECO's: every instance in the same place
and orientation, every net's wiring the same, every changed master a twin of
the same size, pins and pin shapes in another flavour, and no cell added or
removed. The clock-pin tables are read after the swap.

Release 1.3 (run r47, a clean ``make signoff`` of commit 64ddaa1) swapped
68,455 LVT and 3,721 SLVT cells to RVT and 713 SLVT cells to LVT, and left
966 SLVT cells (1.2%). Run r46, main's candidate built before it, gave the
same database. Release 1.3.1 (run r51, commit 096e05b) swapped 68,079 LVT
and 3,897 SLVT cells to RVT and 797 SLVT cells to LVT, and left 1,201 SLVT
cells (1.5%).

.. list-table:: Power at SS, releases 1.2, 1.3 and 1.3.1
   :header-rows: 1

   * - Figure
     - Release 1.2 (r37)
     - Release 1.3 (r47)
     - Release 1.3.1 (r51)
   * - total on the workload
     - 43.73 mW
     - 42.20 mW
     - 42.11 mW
   * - SRAMs (views and fixed figures)
     - 32.02 mW
     - 32.01 mW
     - 32.01 mW
   * - registers
     - 4.21 mW
     - 3.78 mW
     - 3.76 mW
   * - clock network (tree buffers, dummy loads and gates)
     - 4.08 mW
     - 4.14 mW
     - 4.01 mW
   * - hold buffers
     - 0.03 mW
     - 0.01 mW
     - 0.02 mW
   * - other combinational cells
     - 3.38 mW
     - 2.26 mW
     - 2.30 mW
   * - leakage
     - 2.237 mW
     - 1.213 mW
     - 1.222 mW
   * - of it SRAMs and clock network, which keep their flavour
     - 0.935 mW
     - 0.935 mW
     - 0.925 mW
   * - of it registers, hold buffers and other logic
     - 1.301 mW
     - 0.278 mW
     - 0.298 mW
   * - leakage of the standard cells by flavour
     - LVT 1.098, SLVT 0.365 mW
     - RVT 0.132, LVT 0.228, SLVT 0.079 mW
     - RVT 0.132, LVT 0.218, SLVT 0.099 mW

The leakage target is missed. Half of release 1.2's leakage leaves 0.183 mW
for the cells that may swap, and even with all of them in RVT the block would
leak about 1.08 mW. Of the 5,633 cells off the trees that kept LVT or SLVT
(0.145 mW of leakage), 4,720 have under 30 ps of setup slack through them at
some corner, within a swap's delay of the 20 ps margin (``flow/vt_kept.tcl``
on r47's build). The total fell by 1.53 mW, more than the 1.02 mW of leakage
saved. Setup at TT and FF falls with the swap (r47: +158.0 and +225.8 ps in
``func``), as does setup in ``shift`` at SS (+92.6 ps), while hold rises at
every corner.

Release 1.3.1 (run r51) leaks 1.222 mW. Its 5,971 cells off the trees that
kept LVT or SLVT leak 0.165 mW, and 5,427 of them have under 30 ps of setup
slack through them (``flow/vt_kept.tcl`` on r51's build). With all of them
in RVT the block would leak about 1.07 mW, an estimate that scales their
leakage by the RVT to LVT and RVT to SLVT ratios of a DFFHQNx1 above (0.15
and 0.024).

Further savings
---------------

The breakdown points at clock gating in the RTL more than at the cells. The
estimates below are for a later job. They were made at SS on release 1.2's
layout in the sign-off's own power setting, with the workload's activity and
each group's clock pins and leaf buffers given its enable's duty. They leave
out the new gates' own power (0.45 uW each at SS) and any change to the tree,
hold buffers or timing.

.. list-table::
   :header-rows: 1

   * - Change
     - Registers or cells
     - Enable and its duty on the workload
     - Saving at SS (mW)
   * - gate each SRAM's clock with its chip enable
     - the six fakeram7 macros
     - ``ce_in``, high 13.6% (templates), 1.0% and 0.9% (stub buffers), 4.1% (weights)
     - 15.25
   * - gate the MAC lane pipeline
     - 1,792 operand, weight, product and accumulator registers, with 110 leaf buffers
     - the lanes' step valid (``u_sequencer.stage_valid_q[3]``), 23.8%
     - 1.95
   * - gate the node file operand registers
     - 176 (``operand_q``, ``slot_raw_q``)
     - the same step valid, one stage earlier, 23.8%
     - 0.17
   * - gate the edge gather messages and sums
     - 224 message and 96 sum registers
     - ``token_valid_q`` and ``message_valid_q``, 8.7%
     - 0.30
   * - gate quiet free-running banks
     - 614 registers in 35 groups whose busiest bit changes in under 2% of the cycles
     - the rate at which any bit changes
     - 0.58
   * - smaller signal buffers off the critical paths
     - 935 buffers of drive 4 and up to BUFx2, at least 150 ps of setup slack before and 100 ps after
     -
     - 0.04

The SRAM item rests on the fakeram7 view, which charges 1.345 pJ at the clock
pin on every edge whatever the chip enable does (2.70 mW per macro); a
compiled SRAM normally gates its own clock, so the saving may not exist in
silicon, and the 15.0 mW of fixed figures stays either way. Gating an SRAM's
clock also moves its arrival, which the tree plan sets one stage ahead of the
registers. The lane item scales with the idle share: at the worst event of
the schedule (about 240 of 350 cycles busy) it falls to about 0.8 mW. No
existing clock gate is enabled in more than 13.8% of the cycles, so none is
a candidate for removal. Buffer resizing moves cells and reroutes their
nets, and at 0.04 mW it is not worth an ECO.

Over the event window of release 1.3 (``make window_power`` on run r47's
build) the chip enables are high 33.6% (templates), 2.7% and 2.6% (stub
buffers) and 10.3% (weights) of the cycles, so the SRAM item falls to about
13.7 mW, and the lane items to about a third of their workload figures
(step valid 67.1% of the window). The SRAM clocks stay ungated: a compiled
SRAM gates its own clock, and a gate at the macro pin would take the lead
that meets the macros' hold.

Floorplan
=========

The macro is a 2:1 landscape rectangle, so the stub-to-candidate flow runs
along its long side. The stub streams enter on the west edge, the candidate
streams leave on the east edge, and AHB, clocks, resets and scan are on the
north edge.

.. code-block:: text

    N:  ahb_* fab_clk fab_rst_n core_clk core_rst_n scan_*
   +-----------------------------------------------------------------------+
   | SB_B     node      T0      node file      lanes 0-15     W0     cand   |
   |          builder   edge    h / P / S      outputs 0-3           regs   |
   | stub in  queues    finder  bit slices     ...........    chan   sort   |
   |                    T1      gather xbar    lanes 16-31                  |
   | SB_E                                      outputs 4-7    W1            |
   +-----------------------------------------------------------------------+
    W: stub_*                                                 E: candidate*

* The stub buffers sit in the west corners with their pins facing east toward
  the node builder. The stub input registers sit between them, next to the stub
  pins.
* The template macros sit at the north and south edges beside the edge finder,
  unrotated, so that their M4 pins keep their preferred direction. Their pins
  face west toward the node builder, whose coordinates drive the pair walk.
* The node file is in the middle as bit slices: for each feature bit, a column
  of the 16 node registers of h, P and S, so that each bit's crossbar and
  operand multiplexers stay inside the column.
* The weight macros are stacked at the east end of the lane array, pins facing
  west, each beside the cluster of its four output features.
* Candidate registers and pins are at the east edge. Candidate data pass the
  channel between the weight macros, which holds no rows, so that it carries
  wires only.
* The edge gather's two source selects sit in the middle of the node file,
  since each drives the 16:1 multiplexers of every projection bit.

Every SRAM macro is placed so that the centre of each of its M4 pins lies on
an M4 track (a multiple of 48 nm from the macro origin), since the pins occupy
every other track of the pin edge and cannot be reached off the grid. The
weight macros have a cell-free channel of 8 um in front of their pin edge and
the template macros one of 4 um, with no rows and no core grid, so that the
router can fan out their wires. Every other macro edge keeps a 2 um halo.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The frozen
outline is the one that 56% starting utilization gave on the netlist of the
first synthesis, and later netlists keep it:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Die
     - 229.500
     - 114.750
   * - Core
     - 225.180
     - 112.590

After the freeze an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message. The derivation of the outline
from the first synthesis is kept in the floorplan section of the run
records.
