====================
GNF engine test plan
====================

The engine is verified at its ports by a self-checking testbench,
``tb/gnf_engine_tb.sv``, against vectors that the reference model writes. The
model (``model/``) implements the specification and the interface description
directly, with no knowledge of the RTL. ``python3 -m model.generate`` rewrites
every case under ``tests/cases/``, and the committed cases are its output.

Case files
==========

Each case is a folder ``tests/cases/NAME`` with four text files of hexadecimal
fields separated by single spaces. Cycles count ``core_clk`` cycles of the
stream stimulus, from 0.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Fields
   * - ``ahb.hex``
     - AHB write
     - ``CYCLE ADDR DATA``: before stimulus cycle ``CYCLE`` is applied, the testbench holds the streams idle, writes ``DATA`` to byte address ``ADDR`` and checks for OKAY, then continues
   * - ``stim.hex``
     - stimulus cycle
     - ``BV BL BDATA EV EL EDATA RST``: barrel valid, last and data, endcap valid, last and data, and the level of ``core_rst_n`` in that cycle
   * - ``expect.hex``
     - engine event, in order
     - ``NUMBER LAST C0 C1 C2 ALT0 ALT1 ALT2``: engine event number, stimulus cycle of the later ``last`` word, the three candidate words, and an alternative set of three words (equal to the first where there is no alternative)
   * - ``counts.hex``
     - case
     - ``EVENTS UNPAIRED STUBS EDGES``: the four counters at the end of the case, counted from the last core reset

Writes in ``ahb.hex`` are placed only where no stream event is open and no
pairing window is running, so holding the streams there changes no result.
Compute may run meanwhile, and the latency of an event is counted in real
cycles. A case that
changes the weight set while events run gives the result under the old set as
the main words and under the new set as the alternative. An event may match
either, but once one event matches the alternative, every later event of the
case must.

Every case begins with a null word with ``last`` on each stream after the
engine is enabled, because the streams drop words through their first ``last``
after enabling and after each core reset. Core resets in ``stim.hex`` last at
least the minimum length. An event whose later ``last`` comes less than 450
cycles before a core reset asserts may be lost in the reset, so such an event
may be missing from the output; if it appears, it must match. After a core reset
the case rewrites the registers in ``ahb.hex``, since the reset clears them.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Cases and checks
   * - ``test=workload``
     - sustained worst-case events (16 nodes, 15 in-edges into each of nodes 0, 4, 8 and 12) every 350 cycles; prints ``FIGURE interval_cycles N``, the longest spacing of consecutive candidate outputs; its activity gives the power figure
   * - ``test=latency``
     - both worst-case events of the specification, events at the shortest spacing that the link rules allow after a worst-case event, jittered worst-case events, and three back-to-back late events; prints ``FIGURE latency_cycles N``, the longest latency seen
   * - ``test=random``
     - random events, empty events, events with fewer than three nodes, more than eight stubs on a stream, more than 64 edges, sums that saturate both ways; directed gather events checked against the bench's own model of the specification, with sums held at -2048; gather order events in which destination group 3 is gathered first
   * - ``test=pairing``
     - a missing ``last``, skewed streams, the early stream's next event sending its eight kept stubs (seven after a stub word with ``last``) right after its ``last`` while the other stream's ``last`` is up to 64 cycles away (``pairing_early_next``), a reset that would join neighbouring crossings, an idle cycle inside an event after a reset; random crossings inside the link rules, queue overflow beyond them, and an open event ended by clearing ``enable``
   * - ``test=ahb``
     - weight and template load and read-back, every ERROR case, writes around a weight-set switch, shifts per set
   * - ``test=resets``
     - each reset alone in mid-traffic and in mid-transfer, both together, at minimum length, in each cycle of a transfer between the clocks, and an access in the first cycle after each reset ends

Layout checks
=============

``make signoff`` runs the project's own checks after the sign-off command
(``scripts/own_checks.py``). Each is shown failing on a damaged copy of a
database, of the RTL, of the clock-pin tables or of the ECO reports, written
by the ``damage.py`` of its case folder, and the swap check on small DEF
pairs kept in its case folders.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Bad input
   * - ``check_floorplan.py``
     - outline and utilization, macro places, orientations and pin sides, each SRAM clock pin traced to ``core_clk``, keep-outs, pin sides and order, routing and power layers, scan swap, enable and chains
     - ``floorplan_misplaced``: a mirrored weight macro, a stub pin on the north edge, a template macro on ``fab_clk``
   * - ``check_slots.py``
     - every bit-slice register within 1 um of its slot, after placement and after routing
     - ``slots_bad``
   * - ``check_slvt.py``
     - SLVT cells at most 25% of all cells
     - ``slvt_bad``
   * - ``check_xprop.sh``
     - no valid, ``ahb_hreadyout`` or ``ahb_hresp`` unknown after reset, in a four-state Icarus run
     - ``xprop_bad``: the candidate valid register left out of the core reset
   * - ``check_scan.py``
     - a pattern flushed through each of the 16 chains of the final netlist
     - ``scan_bad``: the scan inputs of two flip-flops of chain 7 crossed
   * - ``readback_views.py`` (``check_views``)
     - the abstract against the GDS; the late and early timing models at SS, TT and FF against the routed database at three loads: every figure bounds the block (kinder by 0.1 ps at most, more pessimistic by 3 ps at most), clock insertion within 1 ps
     - ``views_kinder``: the late clock to output of one output made about 1 ps kinder than the routed block; ``views_bad``: one stub pin moved in the abstract
   * - ``clock_pins.py --check`` (``check_clock_transition``)
     - the slew at every pin of both clock trees of the routed block (tree buffers, clock gates, muxes, register, SRAM and dummy-load clock pins) in ``func`` and ``shift`` at SS, TT and FF, against the clock-path transition limit of its clock as the timer holds it after the mode's constraints are read; a missing table or limit, an unread line, or a pin missing from one of the six tables also fails
     - ``clock_transition_over``: the slowest register clock pin in ``shift`` at FF raised 2 ps over its limit in a copy of the six tables
   * - ``check_eco.py`` (``check_eco``)
     - each ECO round either passed its database on unchanged (with no router marker in it) or, after its route, held at least one wire as fixed, left no router marker and changed the wire of no net outside its own list; a missing report or an unread line also fails
     - ``eco_other_nets``: three nets reported as moved by the router in the first round that routed, in a copy of the two round reports
   * - ``check_vt_swap.py`` (``check_vt_swap``)
     - the threshold-voltage swap against the ECO's DEF: the same instances, each in the same place and orientation, the same wiring and connections of every net, the same header items, and every changed master a twin of its old one in another flavour with the same size, pins, pin shapes and obstructions (the flavour's own implant aside) in the platform's LEFs; a missing file or master, or an unread line or section, also fails
     - ``vt_swap_bad``: six small DEF pairs cut from release 1.2's final DEF, each with one fault (a moved cell, a flipped cell, a changed wire, a removed cell, INVx1 to INVx2, NAND2x1 to NOR2x1); ``vt_swap_good`` passes. ``scripts/test_check_vt_swap.sh`` runs all seven pairs in ``make ci``

In CI the floorplan check runs on the globally placed database with
``--before-stitch``, which reports the chains as not judged, because they are
stitched after detailed placement.

Mutants
=======

The sign-off mutant check draws its mutants from the RTL, and a mutant that
no run catches is answered by a test written from the specification or by a
reason why no behaviour at the ports can differ.

.. list-table::
   :header-rows: 1

   * - Test
     - Written for
     - What it does
   * - gather order events (``test=random``)
     - bit 0 of the running in-edge count of destination 14 inverted after source 12 in ``edge_gather``, which counts one in-edge too few when sources 0 to 12 give an odd number
     - The templates of the directed gather events and a few more give node 14 three in-edges from nodes 1 to 3, node 15 nine, and nodes 0, 4 and 8 fifteen each, so group 3 has 9 gather cycles against 11 in every other group. Group 3 is then gathered first and its update pass starts on its sums with the array idle, and it reads the sums of node 15, the last destination, in the first cycle in which they are written. The projection is the quality feature and only node 15 has a score, positive from one sign of its sum in one event and from the other in a second. A pass that starts one cycle early reads an older sum of node 15 and loses node 15 from the candidates. The bench checks that each event keeps this shape before it compares the candidates with its own model.

Three mutants of the current draw are not caught, and no test is planned for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``write`` stuck at 1 in the clock-gate enable of queue entry 0 of the endcap stub input
     - The entry is then loaded in every cycle in which the write pointer is on it. In such a cycle the entry holds no word that will be read, because it is either the next free entry or, with all nine entries in use, the head, whose word is already in the head register. The only other change is the head word while the queue is empty, which the node builder does not use. No behaviour at the ports can differ, so the ``write`` term of each entry's gate enable saves power and has no function.
   * - ``state_q == MERGE`` stuck at 1 in the load enable of the weight read data register
     - The register then also loads in every cycle while the last access was not a write. A weight read is answered in the cycle after its merge step, from the value loaded in that step, so every read returns the same data. The one change at the ports is ``ahb_hrdata`` after an OKAY weight write, which then shows a part of the word held at the weight macro instead of the data of the last weight read. AHB-Lite leaves HRDATA undefined in a write and the interface description gives it no value, so no test checks it.
   * - ``access_state_q == ACCESS_IDLE`` stuck at 1 in the start condition of the edge finder's pair walk
     - The walk could then start while an AHB template access is in its read, capture or reply state. A template access is refused unless ``CONTROL.enable`` is 0 and ``STATUS.busy`` is 0 when it is taken. With ``enable`` at 0 the streams take no word, so no event can complete its nodes, and ``enable`` can only rise by a later AHB write, which the port takes after the template access has been answered, since it carries one transfer at a time. The walk therefore never meets an access in progress, and no behaviour at the ports can differ; the term guards the template macros against a start that the refusal rule already excludes.

Known limits
============

Queue overflow lies outside the link rules, so the reference model does not
cover it and the bench checks it against its own model without the latency
bound.

Uncovered code
==============

The coverage check of runs r19 and r20 leaves four lines and three branches uncovered:

- ``edge_finder.sv``, the saturation of the edge-drop backlog at 255. No test
  reaches it: it needs more than 255 dropped edges waiting to be counted,
  while one event can drop at most 176 (240 directed pairs, 64 kept) and the
  backlog drains by one a cycle. No test is planned; the branch is a guard.
- ``pairing_unit.sv``, the saturation of the unpaired backlog of a stream at
  3. No test reaches it: it needs two unpaired pulses of one stream (a drop
  and an abort) in several cycles close together, while the backlog drains by
  one a cycle. No test is planned; the branch is a guard.
- ``reset_sync.sv``, the ``scan_mode`` branch of the reset output, which the
  functional bench never takes. The scan flush of the routed netlist
  (``check_scan.py``) runs with ``scan_mode`` high but holds both reset pins
  high, so a reset from the pins in scan mode is not simulated anywhere.

What was run and what was not
=============================

Run by the sign-off command in run r19 (commit d72919f), again in runs
r20 and r21 at the release commit 4b4c84d and r24 and r25 at 20348ca, and in
runs r37 and r38 at the release 1.2 commit 2c0d3c3 (r24 and r37 gave the
same coverage and mutant figures), from the RTL, the synthesized netlist and
the routed database:

- the bench, ``test=workload``, ``latency``, ``random``, ``pairing``, ``ahb``
  and ``resets``, and two more runs with other seeds and another ``fab_clk``
  period and phase (4.0173 ns and 4.018 ns), in Verilator;
- line and branch coverage and mutants, as above;
- the same eight runs on the synthesized netlist and on the final netlist,
  each from four initial register states (three seeds and all ones), with no
  cell delays;
- equivalence of the final netlist with the synthesized one (229 outputs,
  11,352 registers, 764 macro inputs) and of the synthesized netlist with the
  RTL, both with ``scan_en`` at 0. Three compare points of the second, bits of
  ``u_edge_gather.group_cycles_q``, are not proved; they rest on 64 random
  runs of 20,000 cycles with no difference;
- structure, clock-domain crossings in ``func`` (mode ``shift`` only shifts
  the chains and is not searched), timing in both modes at SS, TT and FF,
  power on ``test=workload`` with activity from a run without cell delays,
  static IR drop, DRC and LVS.

Run by the project: the own checks listed above, each with its bad input,
the read-back of the hand-off views among them (with the single-table models
of release 1.0 it failed on 31 output bits, run records r09 and r19; the late
and early models of release 1.1 pass it, run r24, and those of release 1.2,
run r37), the clock-transition check and the ECO check (both passing in run
r37); the model's unit tests.

Not run:

- No simulation with back-annotated delays. Timing rests on static analysis
  alone, and glitch power is left out of the power figure.
- No ATPG and no fault coverage figure for the scan chains. The chains are
  flushed, and capture is not simulated.
- The fakeram7 macros have typical views only. Their paths at SS and FF are
  timed with the typical view under a derate, their power is the fixed figure
  of the configuration, and every timing, power and IR figure that rests on
  them is an estimate.
- Nothing at the chip's level: flat timing of fourteen engines, the chip's
  clock tree and grid, and electromigration. The integration notes list what
  the chip must check.
- The AHB-Lite protocol is checked by the bench's own transfers and checks,
  not by an independent protocol checker, and HRDATA after a write is not
  checked, since the interface description gives it no value.
