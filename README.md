# GNF engine

The GNF engine is the overlap-region muon graph-network fusion engine of a Level-1 muon trigger ASIC. One engine takes the barrel and endcap stubs of one bunch crossing every 350 cycles, builds a graph of up to 16 nodes, runs two message-passing layers and an output head on 32 INT8 multiply-accumulate lanes, and sends its three best candidates out. It is built as one flat ASAP7 hard macro, `gnf_engine`, at 1.002 GHz, with six fakeram7 SRAM macros.

![placed design](runs/placed.png)

The picture shows the placed database of run r37, the release 1.2 build, drawn by `scripts/layout_image.py`: the six SRAM macros in green (stub buffers at the west corners, templates beside the edge finder, weights at the east end with the row-free channel between them), the node file bit slices in blue with the gather selects in purple at its middle, the lane registers in red, and all other cells in grey. `runs/routed.png` shows the routed wires of the same run, and `runs/clock_slew_TT.png` the slew of every register clock pin at TT (`scripts/clock_slew_image.py`: grey under 40 ps, blue to 50, orange to 57, red to 60; black rings are clock gates). The placement is that of releases 1.0 and 1.1, and the placed picture, first committed from r19, was drawn again byte for byte (`make image` in r37's clone after r38); the routed picture and the slew map are r37's, with the tree of release 1.2.

**Release 1.2 is commit 2c0d3c3; release 1.1 is commit 20348ca; release 1.0 is commit 4b4c84d.** Release 1.2 keeps the RTL, outline, floorplan and placement of the earlier releases and changes three things (see "Release 1.2"): a clock-path transition limit of 100 ps on both clocks in the constraints, with its own check on every pin of both trees; a clock tree built to the specification's plan (Clock tree); and an ECO stage that reroutes only the nets that its repair changed, holding every other wire as fixed, with its own check. Run r37, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 2c0d3c3 with an empty build folder and nothing started by hand, gave SIGNOFF PASS (29 groups, the lock and the rebuild of all seven committed views among them), and all nine own checks passed on its routed database, `check_clock_transition`, `check_eco` and `check_views` among them. Run r38, `signoff run signoff/gnf_engine.toml --release` on r37's build, gave SIGNOFF PASS under the release bars. `signoff/pending` is empty. Every clock-tree pin is inside 100 ps at SS, TT and FF in both modes (worst 95.7 ps at FF), the register clock pins meet the tree's target of 57 ps at TT (50.2 ps), and the port skew is 31.1 ps (limit 49.9 ps). Missed: the 80 ps target at SS on eight buffer inputs (worst 94.6 ps), and the hold-buffer count (2,053 against release 1.1's 1,874); see Open. The targets table and the release sections give the figures of the released commits.

**Main is the candidate for release 1.3, which is not built yet** (see "Work toward release 1.3"). It adds a threshold-voltage recovery stage after the ECO, which swaps cells off the clock trees to RVT, or SLVT to LVT, wherever every endpoint keeps 20 ps of setup at every corner, no corner's worst hold falls and no slew limit breaks, with an own check that the swap moved no cell and no wire; and it drops the double-spacing rule from the upper tree nets, which made detailed route five times slower (runs r40 to r42). Run r46 built that flow from an empty build folder (`make clock_pins`, then `make signoff`, with other runs beside it): every sign-off group passed but `rebuilt`, whose committed views were then release 1.2's, and `record`, which compares with release 1.2's figures; all ten own checks passed, `check_vt_swap` and the read-back of its views among them, and its views are now the committed ones. Its leakage at SS is 1.213 mW against release 1.2's 2.237 mW (the target of half is missed), its total power 42.20 mW against 43.73 mW, setup at SS +20.0 ps in `func` and hold +31.1 / +17.3 / +8.9 ps at SS / TT / FF, every clock-tree pin at most 85.9 ps, and its detailed route took 1,552 s against 9,408 s. These are not release figures.

The RTL is frozen from commit 895f572 on. The frozen outline is a die of 229.500 x 114.750 um and a core of 225.180 x 112.590 um, the outline that 56% starting utilization gave on the first synthesis (run r01); the specification's limits hold it as the goal `die_area_um2` of at most 26,335.2 um2. An RTL change now needs a reason from a report, a review finding or a failing test, named in its commit. The design is flat, so there is no hierarchy to time flat: every sign-off figure is already a flat figure.

## Targets and results

Figures come from run r37 (commit 2c0d3c3, release 1.2) unless named otherwise; release 1.1's (run r24) are in brackets where they differ. Every timing and power figure rests on the typical-only fakeram7 views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup | 0.998 ns, both modes, SS, TT, FF | +22.0 ps at SS, +221.2 ps at TT, +280.5 ps at FF in `func` (+21.2, +198.2, +257.4); +217.9 ps at SS in `shift` (+237.5) | r37 |
| Hold | 0 ps at SS, TT and FF | +24.1 ps at SS, +12.3 ps at TT, +6.2 ps at FF, both modes (+11.0, +12.4, +6.1) | r37 |
| Fabric clock | 4.0 ns | met | r37 |
| Clock-path transition | 100 ps at every tree pin, SS, TT and FF, both modes; the tree's target 80 ps at SS | worst 94.6 / 93.0 / 95.7 ps at SS / TT / FF in both modes, 13,299 pins in each (release 1.1's tree: 121.3 ps at SS); 8 buffer inputs over the 80 ps target at SS | r37, `make clock_pins` and own check `check_clock_transition` |
| Clock-pin slew | 60 ps at TT at the register clock pins; the tree's target 57 ps | 50.2 ps (59.9); clock gates 23.3 ps, SRAM clock pins 24.4 ps | r37, `make clock_pins` |
| Clock tree | | mean insertion 330.0 / 258.3 / 217.3 ps at SS / TT / FF (344.5 / 256.2 / 207.1), skew 90.1 ps (93.3), port skew 31.1 ps (42.7; limit 49.9 ps); 2,053 hold buffers (1,874); clock network 4.08 mW of the power | r37 |
| Signal slew and capacitance | Liberty limits | clean; worst slew 290.5 ps at SS against 320 | r37 |
| Routing | signals M2 to M7, M8 and M9 for power only | 0 router markers (detailed route, then an ECO that rerouted only its own 7 nets) | r37 |
| Timing models | bound the routed block at SS, TT and FF | late and early model per corner; the read-back passes: every output figure lies 0.48 to 1.89 ps on the safe side of the routed block at SS, TT and FF, for each transition at 4, 23.5 and 38.5 fF, and every input figure equals it within 0.001 ps | r37, own check `check_views` |
| DRC, LVS | clean | DRC clean on 164 of the die's 276 windows (59.4%): the deck judges a sample of 56 windows in each run, and r37's draw and four more (`--seed` 1 to 4) judged 164 together; LVS clean | r37, r36 draws |
| Antenna | | the kit has no antenna rules | r37 |
| Static IR drop | under 3% per rail | 1.87% (11.8 mV) | r37 |
| Power | judged at SS on the workload | 43.7 mW (42.6): SRAMs 32.0 mW (15.0 mW fixed figures, 17.0 mW from their views), registers 4.2 mW, clock network 4.1 mW, other logic and hold buffers 3.4 mW | r37 |
| Leakage at SS | | 2.24 mW: SRAMs 0.77, registers 0.28, clock network 0.16, other logic 1.00, hold buffers 0.02; SLVT cells 0.37 mW of the standard cells' 1.46 mW | r37 |
| Event interval | at most 350 cycles | 350 | r37, bench `test=workload` |
| Latency | at most 400 cycles | 379 | r37, bench `test=latency` |
| Cells | about 50,000, ceiling 100,000 | 76,217 after synthesis, 80,141 routed (79,273) | r37 |
| Starting utilization and outline | 56%, 2:1 landscape, frozen at the RTL freeze | 55.8% at floorplan, 62.4% routed (61.3%); die 229.50 x 114.75 um (26,335 um2), core 225.18 x 112.59 um | r37 |
| SLVT share | at most 25% of cells | 6.82% of routed cells | r37 |
| Bit-slice registers | within 1 um of their slots | 5,384 registers (lanes, node file, gather selects), worst 0.000 um after placement and after routing | r37 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | r37 |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95.0% of control; two survivors have written reasons (test plan) | r37 |
| Scan chains | 16, chain 15 on fab_clk | 16 chains; the shift simulation passes on all of them on the routed netlist | r37 |

## Closed and open

Closed: the specification, interface, microarchitecture and test plan (`doc/`), the design review record, the reference model and its cases, the full-size RTL (frozen), the testbench with coverage and mutants in CI, the constraints by mode with the clock-path transition limit, the floorplan (SRAM pins on the M4 tracks, pin channels, a row-free channel between the weight macros, taps in every row), scan chains, the clock trees of the specification's plan (inside the 100 ps clock-path limit at every pin, register clock pins under the 57 ps target; release 1.2 gave every net above the leaves double spacing, main the default rule), routing to GDS with 0 markers, the ECO stage that reroutes only its own nets, the hand-off views (`make views`) with late and early timing models that bound the routed block, their read-back as an own check, the slew report of every clock-tree pin (`make clock_pins`) and its own check, the integration notes (`doc/integration.rst`), the own checks, `make signoff` from a clean checkout with SIGNOFF PASS (r20 for release 1.0, r24 for release 1.1, r37 for release 1.2), releases 1.0 (r21), 1.1 (r25) and 1.2 (r38), and CI.

Open:

- The tree's 80 ps target at SS is missed on eight buffer inputs (worst 94.6 ps at SS, 95.7 ps at FF; run r37's record names them). Six sit on two nets driven by the BUFx24 beside a clock gate: behind the sorter's result gate (eight sinks over 81.6 x 30.8 um) and behind node 2's gate in the node builder (nine sinks over 35.7 x 42.1 um). A buffer fed by a clock gate is not copied, because copied gates' branches arrived up to 53 ps after the free registers (run r31); such a net keeps the span of its gate's sinks. The attempts at the tree's structure are in the records of runs r27 to r35.
- The hold-buffer count is 2,053 against release 1.1's 1,874. The plan that run r27 chose read 1,787 at global route, but took 2,164 once routed (run r29) and failed the clock-path limit; the released tree took 2,052 after detailed route and 2,053 after its ECO (run r33's record).
- Hold at TT is +12.3 ps, 0.1 ps under release 1.1's +12.4 ps; the ECO repairs at SS and FF only. Setup in `shift` at SS is +217.9 ps, 19.6 ps under release 1.1's.
- Main routes every tree net at the default rule (above). The double-width wire rule cannot be drawn in this kit: the width table of M2 to M7 allows the minimum width and then only widths that cover whole tracks (on M4 0.024 um, then 0.120 um), and the layers are rectangle-only. Run r28 stopped in detailed route under twice the width; five times the width, the next legal one, routed clean on M6 and M7 alone and left rectangle-only markers on M4 (run r28's record). The tree uses twice the spacing, which routed clean. Five times the width on M6 and M7 also stops global route on GRT-0229, even with the tree nets alone (run r30's record). The sign-off's `routing` group holds ruled nets to the LEF's spacing, not the rule's; the detailed router, which reads the rule, ends at 0 markers.
- GRT-0229, which stopped plan D of run r27 in its first global route, is a fault of the global router: where 17 or more ruled nets find no room on one edge, each is charged 100 times its cost and the sum passes the router's sanity bound (100 times the edge's capacity), so an overflow that it clears otherwise stops the run. The smallest case found and its steps are in run r27's record. The released tree does not meet it.
- The ECO stage's route, though it moves no other wire, still takes about 40 minutes for a few nets: pin access and each iteration of the detailed router walk the whole die (r37: 2,553 s of the round's 3,099 s for seven nets, at 8 threads).
- Detailed routing took 2.6 hours of release 1.2's clean run (r37: 9,408 s, against release 1.1's 1,720 s). The cause is the tree's double-spacing rule on 622 upper nets, which made each router iteration about three times slower; the machine, replaced between r29 and r33, routes release 1.1 at the same speed (runs r40 to r42). Main drops the rule (r46: 1,552 s); the candidate's clean run is not yet measured.
- Release 1.3 is not built: its release run, the DRC draws on its GDS and the read-back of its views in that run have not run. Run r46's figures come from a build with other runs beside it, made in two steps (`make clock_pins`, then `make signoff`), whose swap stage ran twice (the first pass, on the draft without the slew check, was stopped).
- The leakage target of release 1.3, half of release 1.2's (1.118 mW at SS), is missed: 1.213 mW in r46 (1.222 mW in r39), against 2.237 mW. The SRAMs (0.773 mW) and the clock network, which keeps its flavour (0.162 mW), leave 0.183 mW for the other 78,000 cells; the cells that kept LVT or SLVT lie within a swap's delay of the 20 ps setup margin.
- The swap stage takes about 55 minutes (r46: 3,293 s). After a single pass whose check took any swap back, the next pass tries every remaining cell again (r46: 23 more swaps in 16 minutes).
- The flow's own final report at SS, which uses the flow constraints with `scan_en` and `scan_mode` free, reads +3.3 ps in r46 (-5.4 ps in r39) on paths from those two ports, which no sign-off mode times. The swap stage loads SS, TT and FF in one session, and the port budgets then reference the register nearest the mean clock arrival over all three corners, not at SS alone, so the stage saw those paths with more slack. The stage's own check of each sign-off mode at SS, in a session of its own, and the sign-off judge the modes.
- Without the wire rule, 18 tree buffer inputs are over the tree's 80 ps target at SS (r46, all under 86 ps), against eight with it (r37, up to 94.6 ps). Setup at TT and FF falls with the swap (r46: +158.0 and +225.8 ps in `func`, against r37's +221.2 and +280.5), and setup in `shift` at SS reads +92.6 ps in r46, against +217.9 ps.
- The clock network's power of release 1.1 was not read, so the two trees are compared by total power only (43.7 against 42.6 mW).
- Guide demand at global route reaches 2.44 of capacity on M2 over the bit-slice arrays, although detailed route ends at 0 markers.
- A finding about the design: the `write` term in the clock-gate enable of each stub queue entry changes nothing at the ports. With it stuck at 1 an entry is also loaded when no word for it arrives, which no read can see, so the term only saves clock power. Its mutant survives, with the reason in the test plan.

## Work toward release 1.3

Release 1.3 adds power recovery on the routed block and shortens the release run; the RTL, outline, floorplan, placement and the specification's limits stay as they are, and the testbench and its cases are locked. Main holds the candidate. Its release run, one clean `make signoff SIGNOFF_ARGS=--record` and then `signoff run --release`, has not run; it should start at the opening of a session.

Power by kind (specification, Power). Release 1.2's 43.73 mW at SS on the workload is the sum over the instances (28.73 mW) plus the fixed SRAM figures of the limits (15.0 mW); the SRAMs take 17.02 mW more from their views, so 32.02 mW in all. Leakage is 2.237 mW: SRAMs 0.773, registers 0.278, other logic 1.003, clock network 0.162, hold buffers 0.020. SLVT cells, 6.8% of the cells, leak a quarter of the standard cells' leakage. 70.2% of the register clock pins sit behind a clock gate, but the 3,388 free-running registers take nine tenths of the register power; the MAC lanes' 1,792 pipeline registers are the largest group. At TT the same layout reads 44.69 mW, 0.945 mW of it leakage (run r43). `flow/power_kinds.tcl` and `scripts/power_breakdown.py` make the tables from any sign-off power report. The specification also lists the savings that the breakdown points at for a later job, led by clock gating of the SRAMs (15.3 mW, an artefact of the fakeram7 view) and of the MAC lane pipeline (about 2 mW).

Threshold-voltage recovery. `make vt_swap` (in `make signoff`, after the ECO, before the GDS) reads the ECO's database with the RVT views and its own extraction at SS, TT and FF, and swaps every cell off the clock trees straight to RVT in batches, most setup slack first, then SLVT to LVT, then one cell at a time until none qualifies. After each batch or pass, every endpoint must keep 20 ps of setup at every corner, no corner's worst hold may fall below its value before the swap, and no pin may go over its Liberty slew limit; the swaps near a miss are taken back. Clock-tree cells keep their flavour. The stage then reads setup at SS in each sign-off mode in a session of its own, writes `reports/vt_swap.tsv` and `vt_swap.txt`, and `final.odb`. The own check `check_vt_swap` compares its DEF with the ECO's (`12_eco.def`): same instances, places, orientations and wiring, and only masters of the same size, pins and pin shapes in another flavour. It fails on each of the six pairs in `tests/cases/vt_swap_bad`, which `make ci` runs.

| Figure | Release 1.2 (r37) | Swap on release 1.2's tree (r39) | Candidate (r46) |
|---|---|---|---|
| Leakage at SS (target at most 1.118 mW) | 2.237 mW | 1.222 mW | 1.213 mW |
| Total power at SS | 43.73 mW | 42.18 mW | 42.20 mW |
| Clock network power at SS | 4.08 mW | 4.07 mW | 4.14 mW |
| Setup, `func`, SS / TT / FF | +22.0 / +221.2 / +280.5 ps | +20.0 / +180.1 / +257.1 ps | +20.0 / +158.0 / +225.8 ps |
| Setup, `shift`, SS | +217.9 ps | +115.6 ps | +92.6 ps |
| Hold, SS / TT / FF | +24.1 / +12.3 / +6.2 ps | +30.3 / +17.2 / +8.9 ps | +31.1 / +17.3 / +8.9 ps |
| Worst tree pin, SS / TT / FF | 94.6 / 93.0 / 95.7 ps | 94.6 / 93.0 / 95.7 ps | 85.9 / 82.5 / 84.8 ps |
| Register clock pins at TT | 50.2 ps | 50.0 ps | 52.0 ps |
| Port skew | 31.1 ps | 31.0 ps | 37.9 ps |
| Cells RVT / LVT / SLVT | 0 / 74,674 / 5,467 | 72,323 / 6,776 / 1,030 | 72,176 / 6,608 / 966 |
| Hold buffers | 2,053 | 2,053 | 2,027 |
| Detailed route | 9,408 s | (r37's) | 1,552 s |

r39 ran the first draft of the stage on a copy of r37's build and failed the sign-off's slew limit on three pins at SS (352 ps against 320 ps) behind a swapped driver; the stage now checks slew limits (commit d8efddb), and r46 ran that version. The leakage target, half of release 1.2's, is missed: the SRAMs and the clock network keep 0.935 mW of leakage, which leaves 0.183 mW for every other cell, where r39 left 0.287 mW; even with every cell off the tree in RVT it would be about 1.08 mW. The cells that kept LVT or SLVT lie on paths within a swap's delay of the 20 ps margin (records of runs r39 and r46).

Route time. Release 1.2's release run spent 9,408 s in detailed route against release 1.1's 1,720 s. Release 1.1's global route, routed again on this machine, took 1,821 s (run r40), so the machine is not the cause. Iteration 0 of r37's guides took 3.4 times release 1.1's CPU time with 44,772 markers; with the tree's double-spacing rule taken off the same guides, 33,302 markers and release 1.1's CPU time (runs r41, r42). The extra markers are on M4 to M7, the rule's layers. Main drops the rule: r46's tree keeps every pin within 100 ps (85.9 ps at worst, better than with the rule), the register clock pins within 57 ps and the port skew within 49.9 ps, and its detailed route took 1,552 s. Its stages up to the clock pins took 10,051 s with the swap stage's 3,293 s among them, beside other runs; with its views (1,155 s), sign-off command (about 1,330 s) and own checks, a clean `make signoff` should take about 3.8 hours at 8 threads. Records: `runs/r40_route_time.rst`, `runs/r39_vt_swap.rst`, `runs/r46_candidate_1_3.rst`.

## Release 1.2

Release 1.2 is commit 2c0d3c3. From a fresh clone of it, next to the locked limits, with an empty build folder:

- r37: `make signoff SIGNOFF_ARGS=--record` built every stage, the GDS, the clock-pin report and the views, and gave SIGNOFF PASS with 29 groups passed (frozen, antenna, levels and faults have nothing to judge, and record only writes with `--record`) and all nine own checks passed, in 20,942 s at 8 threads. The figures that it wrote to `runs/signoff.csv` are committed with this release's record.
- r38: then `signoff run signoff/gnf_engine.toml --release` on r37's build gave SIGNOFF PASS under the release bars (30 groups passed, the record among them), in 1,786 s.
- DRC coverage: r37's own draw and four more (`--seed` 1 to 4, each with its own output folder, on r35's build, whose GDS equals r37's in every record but the dates (the library's and 158 structures' begin records, 954 bytes)) judged 164 of the die's 276 windows together (59.4%), with no violation in any (`scripts/drc_windows.py`).

What changed from release 1.1:

- Constraints (commit 19c8110): `set_max_transition -clock_path 100` on `core_clk` and `fab_clk`, one tenth of the period, in the flow SDC and so in both sign-off modes. The timer holds that limit but does not check it on a propagated tree, so `make clock_pins` reads the slew at every pin of both trees in `func` and `shift` at SS, TT and FF, and the own check `check_clock_transition` fails `make signoff` on any pin over its clock's limit. It fails on release 1.1's tree (ten tree buffer inputs over 100 ps, the worst 121.3 ps at SS) and on its bad input, `tests/cases/clock_transition_over`.
- Clock tree (plan in the specification, Clock tree): ICGx4 gates in place of ICGx1, BUFx24 above the leaves, a root buffer beside each clock pin, the leaves of a parent clustered again by place where the builder spread them, twice the spacing on M4 to M7 for every net above the leaves, upper buffers moved to the middle of the box around their driver and sinks, branch buffers under gated branches whose leaves spread over 120 um, and copies of each buffer above the leaves whose sinks spread over 60 um (not behind a clock gate). Run r27 judged eleven plans at global route; r29 routed the chosen plan and failed the clock-path limit (150.7 ps at SS); runs r30 to r32 judged the moves, branch buffers and copies; r33 routed the released tree (records of runs r27 to r33).
- ECO: the stage repairs at SS and FF where setup or hold misses or lies inside the repair's margin (20 and 6 ps), then destroys and reroutes only the nets that the repair added or changed, with those at the pins that DRT-1231 names and at router markers, each route from the pre-route database in a session of its own. During the route every other wire is encoded again with the wire type FIXED, which the detailed router never rips up and writes back untouched, and set back to ROUTED afterwards. In r37, round 1 found setup at SS (+12.1 ps) and hold at FF (+5.6 ps) inside the margins, added one hold buffer and resized two cells, rerouted their seven nets with 78,655 wires held, changed no other net's wire, and left 0 markers; setup at SS went to +22.0 ps and hold at FF to +6.2 ps, and untouched paths moved by at most 0.81 ps. Round 2 passed the database on unchanged. The own check `check_eco` fails `make signoff` where a round that routed changed another net's wire or left a marker, and fails on its bad input, `tests/cases/eco_other_nets`.

The release's views are the files in `views/` of commit 2c0d3c3 (abstract LEF, unchanged from release 1.1; late and early Liberty at SS, TT and FF), written by run r35 (`make views` on r33's build with the ECO of aa6871d) and rebuilt by r37 byte for byte. `make views` writes the rest (netlist, SPEF, the SDC of each mode). The read-back passes on r37's views (every output figure lies 0.48 to 1.89 ps on the safe side of the routed block at SS, TT and FF, for each transition at 4, 23.5 and 38.5 fF, and every input figure equals it within 0.001 ps). The clock pins now load the chip with one root buffer input each (`core_clk` 2.85 fF at SS, against 18.56 fF in release 1.1). The records are `runs/r33_tree_routed.rst` (the released tree, routed first, and the ECO of r35) and `runs/r37_release_1_2.rst`. The integration notes (`doc/integration.rst`) and the pin order (`doc/pin_order.rst`, unchanged) go with the views.

## Release 1.1

Release 1.1 is commit 20348ca. Its flow is that of release 1.0 with new hand-off views and reports; the RTL, constraints and layout are unchanged. From a fresh clone of it, next to the locked limits, with an empty build folder:

- r24: `make signoff SIGNOFF_ARGS=--record` built every stage, the GDS, the clock-pin report and the views, and gave SIGNOFF PASS with 29 groups passed (frozen, antenna, levels and faults have nothing to judge, and record only writes with `--record`) and all seven own checks passed, in 8,217 s at 8 threads. Every figure of its report equals r20's, and its final DEF equals r20's.
- r25: then `signoff run signoff/gnf_engine.toml --release` on r24's build gave SIGNOFF PASS under the release bars (30 groups passed, the record among them), in 1,267 s.
- DRC coverage: r24's own draw and four more (`--seed` 1 to 4, each with its own output folder, on a copy of r20's build, whose GDS equals r24's but for its dates) judged 165 of the die's 276 windows together (59.8%), with no violation in any (`scripts/drc_windows.py`). The draws favour windows with cells: the 111 windows never judged are mostly over the weight macros and the row-free channel between them, and along the south and north edges.

The release's views are the files in `views/` of commit 20348ca (abstract LEF; late and early Liberty at SS, TT and FF), written by run r23 (`make views` on a copy of r20's build) and rebuilt by r24 byte for byte. `make views` writes the rest (netlist, SPEF, the SDC of each mode). The read-back passes on r24's views (every output figure lies 0.15 to 2.26 ps on the safe side of the routed block at SS, TT and FF, for each transition at 4, 23.5 and 38.5 fF, and every input figure equals it within 0.001 ps). The records are `runs/r22_tree_split_at_leaf_level.rst` (the tree change that was not released) and `runs/r24_release_1_1.rst`. The integration notes (`doc/integration.rst`) and the pin order (`doc/pin_order.rst`) go with the views.

## Release 1.0

Release 1.0 is commit 4b4c84d: r20, `make signoff` from a fresh clone with an empty build folder, gave SIGNOFF PASS with 30 groups and six own checks passed in 6,795 s, and r21, `--release` on r20's build, SIGNOFF PASS (`runs/r20_release_1_0.rst`). Its views had one timing model for each corner, which a timer reads for early and late arrival alike; their read-back failed on 31 output bits.

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/gnf_engine.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, `scripts/check_floorplan.py --before-stitch`, and the swap check on its good and bad DEF pairs (`scripts/test_check_vt_swap.sh`).

| Command | Does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, bit slices, taps and grid, global and detailed placement, each saved in `build/flow/` |
| `make report image` | placed timing report and picture |
| `make grt` | scan stitching, clock trees with repair at SS and FF, global route with repair |
| `make route` | detailed route (at most 20 iterations), saved before fill |
| `make vt_swap` | threshold-voltage recovery on the ECO's database (`12_eco.odb`), writing `final.odb`, `final.def`, `final.v` and `reports/vt_swap.txt`, `vt_swap.tsv`, `vt_swap_modes.txt` (specification, Power) |
| `scripts/check_vt_swap.py build/flow/12_eco.def build/flow/final.def` | the swap moved no cell and no wire and changed masters only between flavours; the own check `check_vt_swap` (`scripts/test_check_vt_swap.sh` runs its good and bad pairs) |
| `flow/power_kinds.tcl`, `scripts/power_breakdown.py` | kinds of cell, units and flavours of a routed database, and the power tables of a sign-off power report (specification, Power) |
| `flow/route_read.tcl` | detailed route of a global-routed database with the flow's settings, writing the markers of each iteration; used for the route-time reads (run r40's record) |
| `make eco gds` | ECO on the routed database in two rounds (each repairs at SS and FF from its own extraction where a setup, hold, slew or capacitance miss or a router marker is left, and reroutes only the nets it changed, with those at the pins that DRT-1231 names and at router markers, holding every other wire as fixed), fill, then the threshold-voltage swap, the GDS and the routed picture |
| `make congestion` | guide demand per global-routing cell, over the die and between the weight macros (`build/flow/reports/congestion*.png`) |
| `make signoff` | every stage to GDS, the clock-pin report, the hand-off views, then `signoff run` and the own checks (`scripts/own_checks.py`, the read-back of the views and the clock-transition check among them); fails on any miss not listed in `signoff/pending` |
| `make signoff SIGNOFF_ARGS=--record` | the same, and writes `runs/signoff.csv` |
| `make views` | abstract LEF, late and early Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode in `build/flow/views/` (integration notes, Timing models) |
| `make clock_pins` | slew at every clock-tree pin in `func` and `shift` at SS, TT and FF, with each clock's clock-path limit, by kind of pin (`build/flow/reports/clock_pins.txt` and `.tsv`), and the map of the register clock pins' slew at TT (`clock_slew_TT.png`); `scripts/clock_pins.py --check` is the own check `check_clock_transition` |
| `scripts/readback_views.py` | reads the views back against the GDS and the routed database; the own check `check_views` (integration notes give the command) |
| `scripts/drc_windows.py OUT...` | which of the die's 276 windows the sign-off's DRC deck judged in the given sign-off outputs, together |
| `scripts/check_scan.py build/flow/final.odb --chains build/flow/chains.tsv --build build/scan` | scan shift simulation through every chain |
| `python3 -m model.generate` | rewrites the test cases in `tests/cases/` from the reference model |
| `python3 -m unittest discover -s model` | unit tests of the model |
| `scripts/check_xprop.sh --build build/xprop` | four-state reset simulation in Icarus |
| `scripts/check_slots.py build/flow/final.odb build/flow/slots.tsv` | bit-slice registers on their slots |
| `scripts/check_slvt.py build/flow/final.odb` | SLVT share |
| `scripts/check_eco.py --reports build/flow/reports` | each ECO round passed its database on unchanged or rerouted only its own nets, to 0 markers; the own check `check_eco` |

Every stage reruns only when the content of one of its inputs changes (`scripts/stage.py`). `build/` may be a link to a cache folder; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, test plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state reset bench, macro and clock-gate models for simulation |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated cases and the bad inputs that show each own check failing |
| `constraints/` | flow SDC and the `func` and `shift` sign-off SDCs |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | stage runner and own checks |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | run table, records and the sign-off record |
| `views/` | hand-off views of main's candidate for release 1.3 (abstract LEF, late and early Liberty at SS, TT and FF), generated by `make views` in run r46; the release run must rebuild them byte for byte, and their read-back runs in its own checks. Release 1.2's views are those of commit 2c0d3c3, release 1.1's those of 20348ca |
