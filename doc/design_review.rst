=============
Design review
=============

The plan was reviewed three times before design work, each time by reviewers
who had no part in it and had only the requirements and the plan. They worked
concrete cases through it and reported faults that they could show. Each fault
below was checked against the plan, and the plan was changed or the reason for
no change is given. The last column names the test or run that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Latency exceeds the interval, so three events are in flight. With the stub buffers split by event parity, event k+2 overwrites event k's stub words before k's read-back, and a single staging copy of the node records is overwritten while the edge finder reads it.
     - serious
     - Stub words are written at a per-stream slot that lives 32 stream events. Node records have a building copy and a working copy, and the stream queues hold the next event's stubs while the building copy is in use.
     - ``test=latency``, three back-to-back late events checked against the model
   * - R2. The 8-to-2 head output took four passes on 8 lanes, and gathers in destination order left the worst event at 418 to 434 cycles.
     - serious
     - Dense head output (lane j takes node 8c + (j mod 16) / 2, output j mod 2). Groups are gathered in order of readiness and each update starts when its sums are complete.
     - ``test=latency``, ``FIGURE latency_cycles``; the latency goal
   * - R3. Three different saturation rules between the requirements, the network table and the gather. S = 1,900 with messages +227 and -28 gives 2,019 per message and 2,047 per pair.
     - serious
     - Each message saturates on its own, in ascending source order, with two chained 12-bit saturating adds per cycle. The model does the same.
     - ``test=random``, saturation at +2047 and at -2048
   * - R4. A core reset alone pairs barrel k+1 with endcap k from then on, and so does a missing ``last``.
     - serious
     - After a core reset each stream drops words through its first ``last``. Events pair only when their ``last`` words are within 64 cycles.
     - ``test=pairing``, missing ``last`` and reset in mid-event
   * - R5. An AHB transfer just after ``fab_rst_n`` rises completes OKAY while the slave is still held by its synchronizer, and the write is lost.
     - serious
     - The end of each reset is defined in clock edges after the pin rises, with a minimum length, and no transfer is taken before the end.
     - ``test=resets``, an access in the first cycle after each reset ends
   * - R6. A write to a weight set that the register no longer selects lands while an event still reads that set.
     - serious
     - Each event carries its set index from compute start. A write into a held set gets ERROR.
     - ``test=ahb``, writes around a weight-set switch
   * - R7. Scan hold is repaired in neither mode: with ``scan_en`` held at 1 the gated registers look unclocked, and in ``func`` the scan-in hold arcs are off.
     - serious
     - The flow SDC leaves ``scan_en`` and ``scan_mode`` free. The sign-off modes hold them by case analysis. Chains are stitched by location within clock-gate branches.
     - sign-off timing in ``shift`` at FF; the scan shift simulation (first full pass)
   * - R8. Lanes 0 to 15 sat beside the weight macro of outputs 0 to 3 but computed outputs 0 to 7, so one macro's word crossed the array.
     - minor
     - Lane j is in cluster j / 16 and computes output 4c + (j mod 4) of slot (j / 4) mod 4.
     - bit-slice slot table; floorplan check in CI
   * - R9. A register behind a clock gate whose enable resets to 0 gets no edge during the synchronous reset.
     - minor
     - Every gate enable is forced on during reset.
     - four-state simulation after reset (first full pass)
   * - R10. 24 lanes need 396 array cycles against the 350-cycle interval, and 40 lanes idle in the fourth pass.
     - minor
     - LANES is 32. The planned size is corrected from the first synthesis rather than padded.
     - first synthesis cell count in the run records
   * - R11. Hold buffers at the 760 SRAM inputs, scan, repair and the clock tree raise utilization from 56% to about 64 to 70%.
     - minor
     - Budgeted in the floorplan and judged at placement.
     - placement utilization in the run records

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. A 350-cycle pairing window joins neighbouring crossings for good: a reset loses endcap k, barrel k is accepted, and endcap k+1 ends 330 cycles after it.
     - serious
     - The pairing window is 64 cycles, below half the 286-cycle minimum spacing of ``last`` words, and a stream drops through its first ``last`` after a reset.
     - ``test=pairing``, reset that would join neighbouring crossings
   * - S2. A late-ending event followed by an early-ending one (102 cycles apart) leaves the second event 518 cycles after its ``last``.
     - serious
     - The link rules bound the jitter of ``last`` words to 64 cycles in a 350-cycle slot. The walk no longer waits for compute, so the second event's latency is that of a single event.
     - ``test=latency``, shortest spacing after a worst-case event and jittered sequences
   * - S3. With skewed streams one building copy receives barrel stubs of event k+1 and endcap stubs of event k.
     - serious
     - Each stream has its own queue and its own half of the nodes (barrel 0 to 7, endcap 8 to 15), so the early stream's next event waits in its queue. A ``last`` that waits for its verdict has left the queue, so the whole next event fits in it.
     - ``test=pairing``: ``pairing_skew`` (skewed streams, the early stream's next event spread over about 290 cycles) and ``pairing_early_next`` (its eight kept stubs right after the early ``last``, with the other ``last`` up to 64 cycles away); release 1.3.1's sign-off, run r51, with the locked bench
   * - S4. A reset asserting asynchronously within the setup time of the SRAM control registers lets a write land at a mixed address. A fabric reset alone clears the handshake data the core still uses.
     - serious
     - Each reset is distributed from a plain flip-flop after its synchronizer, so it also asserts on a clock edge. The handshake's address and data registers have no reset and hold through a fabric reset.
     - reset structure in the crossings check; ``test=resets``, resets in each cycle of a transfer
   * - S5. Requantization shifts do not switch with the weight set, so an event can run set 0's weights with set 1's shifts.
     - serious
     - Shifts are held per set and follow the event's set index, under the same write rule as the weights.
     - ``test=ahb``, set switch with different shifts
   * - S6. An idle cycle inside an event lets a partial event through after a reset.
     - serious
     - After a reset a stream drops words through its first ``last``, not through an idle cycle.
     - ``test=pairing``, idle cycle inside an event after a reset

Review of the changed plan
==========================

The second review led to changes in the node assignment, the node copies and
the stub buffer addressing. The changed plan had the same review.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1. Read as written, the edge walk ran inside compute, so the worst event held the working copy 356 cycles and back-to-back worst events fell 6 cycles further behind each time.
     - serious
     - The walk starts when the building copy is complete, into the second adjacency buffer, whatever compute is doing. The end of an event's compute is then fixed by its own ``last``.
     - ``test=workload`` with worst-case events every 350 cycles; ``test=latency`` at 286-cycle spacing
   * - V2. An event with 15 in-edges into each of nodes 0, 4, 8 and 12 needs 11 gather cycles in every group and ends 13 cycles later than the planned worst event.
     - minor
     - This event is the worst case of the budget and of both runs.
     - ``test=latency`` and ``test=workload``
   * - V3. The set was released when the head output pass had read its last weight, but the score and pt shifts are used later, so a shift write could change an event in flight.
     - serious
     - A set is held until the event's results are handed to the sorter.
     - ``test=ahb``, shift writes around a switch
   * - V4. The held check in the register block and an event starting compute in the next cycle could both succeed, and the write landed after the event had read the old word.
     - serious
     - ``held`` includes the cycle of the start, and compute does not start with a set that has a write accepted and not completed.
     - ``test=ahb``, writes to both sets in each cycle around a switch
   * - V5. Clearing ``enable`` during a stream event left the event open for good, so ``busy`` stayed 1 and templates could not be loaded.
     - serious
     - Clearing ``enable`` drops every unpaired stream event, counted, and clears the queues and pairing state.
     - ``test=ahb``, template load after ``enable`` is cleared in mid-event
   * - V6. After a minimum-length core reset the core could still see a request that had already ended with ERROR and carry it out.
     - serious
     - After a core reset the core takes no request until it has sampled the request low, and the fabric withdraws a request in the first ERROR cycle.
     - ``test=resets``, core reset in each cycle of a transfer
   * - V7. After a fabric reset the fabric could start a new transfer while the core was still serving the old one, and take the old acknowledge as the answer.
     - serious
     - The core returns an ``active`` level from taking a request until its acknowledge falls, and the fabric waits for it to be low.
     - ``test=resets``, fabric reset in each cycle of a transfer
   * - V8. The case files had no place for reads, ERROR responses, fabric resets, or core resets during compute.
     - serious
     - AHB reads, ERROR cases and fabric resets are directed tests in the testbench. Core resets may come anywhere in a case, and an event less than 450 cycles before one may be lost.
     - ``test=ahb`` and ``test=resets``
   * - V9. Template macros north and south of the edge finder need a 90-degree turn, which puts their M4 pins across their preferred direction.
     - minor
     - The template macros are placed without rotation at the north and south edges beside the edge finder, with their pins facing west toward the node builder and the edge finder's pair walk.
     - floorplan check in CI

Release 1.0 hand-off
====================

Items that a chip team reading the release 1.0 hand-off (commit 4b4c84d) would
return, although they pass sign-off. H1 and H3 are closed in release 1.1;
H2 and the tree and ECO parts of H4 are closed in release 1.2 (K3, K2 and K4
below); the guide demand of H4 is still open.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1. Each output had one clock-to-output table, which a timer reads for early and late arrival alike, so hold at the chip's receivers read up to 20.5 ps too kind (``candidate*_data`` at SS), and the table left out the block's wire from driver to pin, so the late arrival was up to 3.7 ps short (``ahb_hresp`` at FF).
     - serious
     - A late and an early model per corner, read as the max and min libraries. Their output tables are the routed block's own latest and earliest arrival and slew at the pin, by transition and load, widened by 0.5 ps; the output pins have no capacitance and a maximum of 40 fF.
     - the read-back (own check ``check_views``) in runs r22 and r24, and its failure on ``tests/cases/views_kinder``
   * - H2. The worst register clock pin had 0.1 ps of margin, 59.9 ps at TT against 60 ps, on a leaf of 11 registers in two groups about 30 um apart.
     - serious
     - Closed in release 1.2 by the tree of K3 (50.2 ps at TT, run r37). In release 1.1 it stayed open: the target is 57 ps at TT. A split at the leaf's own level (leaves over 36 ps on the tree stage's estimate, groups of at most 20 um) read 47.7 ps, but made the node builder's gated branches later and broke the port skew limit (51.0 ps against 49.9 ps), so release 1.1 keeps the tree of release 1.0 (59.9 ps).
     - global-route trials and run r22; the clock-pin slew at every tree pin in run r24 (``make clock_pins``)
   * - H3. The README's DRC row read "clean", but the sign-off's deck judges a sample of the die's windows (56 of 276 in each run).
     - minor
     - The drc group is run again with other draws at the release until at least half of the windows are judged; the README gives the count.
     - r24's draw and four more (``--seed`` 1 to 4): 165 of 276 windows, no violation, counted by ``scripts/drc_windows.py``
   * - H4. The ECO stage reroutes the whole block (about 35 minutes, setup moving by up to about 20 ps with each reroute); the clock tree has no non-default wire rule; guide demand at global route reaches 2.44 of capacity on M2 over the bit-slice arrays.
     - minor
     - None in release 1.1: each passes sign-off, and each change would move the whole layout.
     - listed as open in the README

Release 1.1 hand-off
====================

Items that a chip team reading the release 1.1 hand-off (commit 20348ca)
would return, although they pass sign-off. Release 1.2 (commit 2c0d3c3, runs
r37 and r38) closes K1, K3 and K4 and closes K2 with twice the spacing only;
the tree's 80 ps target at SS and the hold-buffer count of release 1.1 are
not met (README, Open).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1. The constraints set no slew limit on the clock paths, and the upper tree was slow: 162 of the 1,166 ``core_clk`` tree buffer inputs were over 80 ps at SS and 10 over 100 ps (121.3 ps behind the sorter's result gate); clock gate pins reached 75.3 ps.
     - serious
     - A clock-path transition limit of 100 ps on both clocks in every mode. The timer does not check it on a propagated tree, so an own check reads every tree pin in both modes at SS, TT and FF. The tree is built to it at SS: ICGx4 gates, BUFx24 above the leaves, root buffers at the pins.
     - own check ``check_clock_transition`` and its failure on ``tests/cases/clock_transition_over``; tree plans in run r27; run r28; run r29, where the check failed on that tree (150.7 ps at SS); run r33, whose tree read in ``func`` on the routed block is within the limit (95.7 ps at FF); release run r37, where the check passed on every pin of both trees in both modes at SS, TT and FF (worst 95.7 ps at FF; eight buffer inputs over the 80 ps target at SS)
   * - K2. The tree was the builder's stock tree with fixes after it; its plan was not written down, and no level had a non-default wire rule.
     - minor
     - The specification's clock-tree section gives the plan level by level, with buffer sizes, wire rules and slew targets. The upper levels and root nets take twice the spacing on M4 to M7, set after the tree is built. No wider wire: twice the width is not in the width table of M2 to M7, and the next legal width (five times) left rectangle-only markers on M4.
     - run r27 (eleven plans at global route); run r28 (the rule at twice the width stopped in detailed route; the tree nets routed alone with each rule, and with five times the width); release run r37 (the plan built by ``flow/cts.tcl``, twice the spacing routed to 0 markers)
   * - K3. The worst register clock pin kept 0.1 ps of margin (59.9 ps at TT), and two leaf splits that met the 57 ps target broke the port skew limit.
     - serious
     - The leaves of a parent whose leaves spread over more than 25 um are clustered again by place at the same depth, so no register waits a stage longer than its neighbours.
     - run r27; run r28; run r29 (51.3 ps at TT, port skew 38.2 ps); run r33 (50.2 ps at TT; port skew 31.1 ps in r34); release run r37 (50.2 ps at TT, port skew 31.1 ps at SS, signed off)
   * - K4. The ECO stage rerouted the whole block (about 35 minutes, the worst setup slack moving by up to about 20 ps with each reroute).
     - serious
     - The stage reroutes only the nets its repair changed, adding the nets at pins that DRT-1231 names and at router markers, each attempt from the pre-route database in a session of its own. Every other wire is held as fixed during the route.
     - run r26 on release 1.1's routed database (19 nets, untouched paths within 0.93 ps); run r29 (107 nets rerouted, but the router moved wires of 389 other nets); run r35 with every other wire held as fixed (7 nets rerouted, no other wire changed, untouched paths within 0.81 ps); own check ``check_eco`` and its failure on ``tests/cases/eco_other_nets``; release run r37, whose ECO rerouted only its own seven nets with every other wire held (no other wire changed, 0 markers, untouched paths within 0.81 ps, 2,553 s of route)

Release 1.2 hand-off
====================

Items found by reading the release 1.2 hand-off (commit 2c0d3c3: the README,
the records of runs r33 and r37, ``runs/signoff.csv``, the flow scripts and
the constraints), although it passes sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1. Power was known only as a total (43.7 mW at SS on the workload, 4.08 mW of it the clock network). Leakage, internal and switching power and the shares of registers, logic, hold buffers and the tree were not read, and the specification had no power section. The README read the SRAMs' 32.0 mW as their fixed figures, where 15.0 mW are fixed and 17.0 mW come from their views.
     - minor
     - The specification's Power section gives the power of release 1.2 by kind of cell, unit and flavour at SS, with TT beside it, and the register clock gating on the workload. ``flow/power_kinds.tcl`` classifies every instance of a routed database by query and ``scripts/power_breakdown.py`` prints the tables from a sign-off power report; each fails on a missing or cut input and on an instance that it cannot classify.
     - r37's power report (SS); run r43, the sign-off's power group at TT on r37's layout; both scripts shown failing on bad inputs (a truncated instance table, a kinds table without the hold buffers, an unclassified clock gate)
   * - P2. No cell was RVT: the flow loaded no RVT view, so every path, the many with over 200 ps of slack among them, was built of LVT, with 5,467 SLVT cells (6.82%). SLVT took a quarter of the standard cells' leakage.
     - serious
     - A threshold-voltage recovery stage after the ECO (``flow/vt_swap.tcl``, rules in the specification, Power) swaps cells off the clock trees to RVT, or SLVT to LVT, where every endpoint keeps 20 ps of setup at every corner, no corner's worst hold falls and no slew limit is broken. The own check ``check_vt_swap`` compares its DEF with the ECO's.
     - runs r44 (trials), r39 (the stage on release 1.2's tree: leakage 1.222 mW against 2.237 mW, three slew misses found by sign-off, then mended) and r46; release run r47 (leakage 1.213 mW, the target of half of release 1.2's missed; power 42.20 mW; SIGNOFF PASS) with ``flow/vt_kept.tcl`` on what held the kept cells; own check ``check_vt_swap`` and its failures on the six pairs of ``tests/cases/vt_swap_bad``
   * - P3. A clean release run took 5.8 hours, 2.6 of them in detailed route, against 1,720 s of detailed route for release 1.1. The cause was not recorded, and the README and r33's record disagreed on where r29's route had run.
     - serious
     - The cause was read, not swept: release 1.1 routed again on this machine, and iteration 0 of release 1.2's guides with the rule and with it taken off. The double-spacing rule on the 622 upper tree nets made each router iteration about three times slower. Main drops the rule; the tree keeps every figure that the job asked for without it. The README and r33's record now say where r29 ran and that the machine is not the cause.
     - runs r40 to r42 (release 1.1 routed again on this machine in 1,821 s; iteration 0 of release 1.2's guides with and without the rule: 44,772 and 33,302 markers, the CPU time falling to release 1.1's); run r46 (the candidate without the rule: detailed route 1,552 s, worst tree pin 85.9 ps at SS, register clock pins 52.0 ps at TT, port skew 37.9 ps); release run r47 (detailed route 1,990 s, the whole clean run 14,731 s, 4.09 hours, with other runs beside it)

Release 1.3 hand-off and the clock-gating plan
==============================================

Items found by reading the release 1.3 hand-off (the README, the records of
runs r46 and r47, the specification's Power and Clock tree sections, the
RTL, ``flow/vt_swap.tcl`` and ``flow/eco.tcl``), and by reading the plan for
release 1.4's clock gates once for failures where its parts meet (G1 to
G5). Release 1.4 is deferred: the fixes of C1 and C3 to C5, G1 and G3 are on
its line at commit 2f01b3a and not on main, while that of C2 is on main.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. The MAC lanes ran free: an idle lane loaded a zero operand and added a zero product, so its 1,792 operand, weight, product and accumulator registers and their leaf buffers clocked on every edge, and the free-running registers took 3.80 of release 1.2's 4.21 mW of register power. The 101 gates covered 70% of the register clock pins, all of them quiet ones.
     - serious
     - Clock gates in the RTL (specification, Clocks, resets and test): the lane pipeline per lane pair and stage, each stage on the step valid of its own cycle, the node file's operands, the gather's messages, sums and walk, and the quiet banks, each on its load condition. The lane gates sit in the slot table beside their registers.
     - the locked bench, every case bit-exact (interval 350, latency 379); run r49 (the lane gates alone, judged at global route); run r50 (main's candidate: 98.1% of register clock pins behind a gate, 39.86 mW over the whole workload against 42.20; over the event window 15.39 mW of standard-cell power against 14.80, a miss that the gated branches' own buffers cause)
   * - C2. The power figure was not the block's running power. The sign-off reads it over the whole workload simulation, of which the one-time configuration load takes 62.7%, and the specification gave no window length, so every figure and saving estimate was an average that a trigger running events without pause never sees.
     - serious
     - ``make window_power`` reads the power at SS over the event window, from the first stub word to the last candidate word, and over the whole simulation, from a simulation of the final netlist, and fails where the window, the activity or a power line cannot be read. The specification states both lengths and both figures; the sign-off's figure stays the signed-off one.
     - ``make window_power`` on release 1.3's build (whole simulation 42.190 mW against the sign-off's 42.202 mW; event window 46.908 mW) and on run r50's; its bad input ``tests/cases/window_power_bad``
   * - C3. The swap gave away the slew margin: the worst signal slew at SS rose to 319.2 ps against the Liberty limit of 320 ps, while the route and ECO repairs keep 40% and 10% under it.
     - minor
     - The swap stage keeps every signal pin at SS at or under 90% of its limit, or not above its value before the swap where it was already over that, and ``check_vt_swap`` reads the stage's summary against that rule.
     - the stage on release 1.3's ECO database (worst 286.8 ps, setup and hold as r47's); run r50; ``check_vt_swap`` and its five bad summaries in ``tests/cases/vt_swap_margin``
   * - C4. The clean run took 4.09 hours, over the 4-hour aim, with the swap stage at 3,434 s, since after any take-back it tried every remaining cell again.
     - minor
     - A later single pass tries a cell again only where its recorded miss, shifted by its own swap's effect there, would now pass.
     - the stage on release 1.3's ECO database (passes after the first 17 s, against 1,367 s in r47); run r50's stage times
   * - C5. With most registers behind gates, the tree stage hung the weight macros' clock buffers from nets 98.6 and 144.6 um away, beside the nearest ungated leaf, and the builder left one register on an upper net at 117.6 ps of clock-pin slew at SS (run r50's first tree).
     - serious
     - An SRAM clock buffer hangs from the net two levels above the nearest free leaf or from the ungated net into the nearest clock gate, whichever is closer. A register on an upper net joins the nearest leaf of its own branch.
     - run r50 (SRAM clock buffers within 35.5 um of their source; the stray register moved 22.3 um to a leaf). Still open: r50's clock-pin report reads 11 buffer inputs over 100 ps at SS under buffers that a gate drives, and four register clock pins over 60 ps at TT
   * - G1. One enable for the node file's ``slot_raw_q`` and ``operand_q``, two consecutive stages, gives a stale operand on the last step before idle or the first after it, and wrong scores on every event.
     - serious
     - Each has its own gate, on the valid of the step that it captures: ``slot_valid_q`` (stage 2) and ``operand_valid_q`` (stage 3), registered in the node file from the sequencer's stage 1 valid.
     - the locked bench, every case bit-exact
   * - G2. Most of the estimated saving was the SRAM clock gates', which rests on the fakeram7 view's flat charge at the clock pin whatever the chip enable does.
     - serious
     - The SRAM clocks stay ungated, and the specification says why (Power, Further savings).
     - the specification, Power
   * - G3. An ICGx4 at a macro clock pin arrives about 25 ps after today's BUFx12f and takes most of the lead that meets the macros' 50 ps hold at 760 inputs (run r08 read -19.7 ps of hold at FF on a stub buffer input with a late macro clock).
     - serious
     - No gate at an SRAM clock pin. The SRAM clock buffers stay BUFx12f beside each macro, now fed one stage or more ahead of the gated registers (C5).
     - hold at FF and the SRAM clock figures in run r50
   * - G4. The duties behind the estimates are diluted by the configuration load, so a target on the whole workload passes on the dilution alone.
     - serious
     - Targets over the event window as well (C2).
     - the event-window figures of release 1.3 and of run r50
   * - G5. A leakage target equal to release 1.3's fails by construction once the new gates keep LVT.
     - minor
     - The leakage target is release 1.3's plus 22 uW for the new gates and the buffers beside them, with their leakage given apart.
     - run r50's leakage by kind
