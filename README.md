# GNF engine

The GNF engine is the overlap-region muon graph-network fusion engine of a Level-1 muon trigger ASIC. One engine takes the barrel and endcap stubs of one bunch crossing every 350 cycles, builds a graph of up to 16 nodes, runs two message-passing layers and an output head on 32 INT8 multiply-accumulate lanes, and sends its three best candidates out. It is built as one flat ASAP7 hard macro, `gnf_engine`, at 1.002 GHz, with six fakeram7 SRAM macros.

![placed design](runs/placed.png)

The picture shows the placed database of run r51, the release 1.3.1 build, drawn by `scripts/layout_image.py` (`make image` in r51's clone): the six SRAM macros in green (stub buffers at the west corners, templates beside the edge finder, weights at the east end with the row-free channel between them), the node file bit slices in blue with the gather selects in purple at its middle, the lane registers in red, and all other cells in grey. `runs/r51_routed.png` shows the routed wires of release 1.3.1, and `runs/r51_clock_slew_TT.png` the slew of every register clock pin at TT (`scripts/clock_slew_image.py`: grey under 40 ps, blue to 50, orange to 57, red to 60; black rings are clock gates), both drawn by r51. Release 1.3's are `runs/r46_routed.png` and `runs/r46_clock_slew_TT.png`, release 1.2's `runs/routed.png` and `runs/clock_slew_TT.png` (r37). The mended RTL gave a new synthesis and so a new placement; the placed picture of releases 1.0 to 1.3 is `runs/placed.png` at commit 64ddaa1.

**Release 1.3.1 is commit 096e05b; release 1.3 is commit 64ddaa1; release 1.2 is commit 2c0d3c3; release 1.1 is commit 20348ca; release 1.0 is commit 4b4c84d.** Release 1.3.1 is release 1.3's design with the stream queue mended (see "Release 1.3.1"): a stream's `last` leaves its queue at once and waits for its pairing verdict in a register of the node builder, so that an event that waits for its partner takes no queue room from the next one (test `pairing_early_next` in `test=pairing`, which fails on release 1.3's RTL). The outline, floorplan, constraints and the specification's limits are release 1.3's; the flow is release 1.3's with two mends to the ECO stage and one to the swap stage. Run r51 laid the design out from an empty build folder, and `make signoff SIGNOFF_ARGS=--record` on its build gave SIGNOFF PASS (29 groups, the lock of the testbench and the rebuild of all seven committed views among them), with all ten own checks passed; run r53, `signoff run signoff/gnf_engine.toml --release` on r51's build, gave SIGNOFF PASS under the release bars. Run r52, the same `make signoff SIGNOFF_ARGS=--record` from a fresh clone of 096e05b with an empty build folder, uninterrupted, gave SIGNOFF PASS and all ten own checks passed in 14,438 s (4.01 hours) at 8 threads; its layout, netlist, views, reports and sign-off figures equal r51's (run r51's record). `signoff/pending` is empty. Setup at SS is +20.0 ps in `func`, hold is above release 1.2's at every corner, every clock-tree pin is inside 100 ps (worst 98.1 ps at SS), the register clock pins are within the tree's 57 ps target at TT (40.4 ps), and the port skew is 36.0 ps (limit 49.9 ps). Power at SS is 42.11 mW with 1.222 mW of leakage, against release 1.3's 42.20 and 1.213 mW; the leakage target of release 1.3 stays missed (see Open). Release 1.4's clock gates are not on main: their RTL and flow are at commit 2f01b3a, and their candidate r50 failed the tree's slew limits (see "Release 1.4, deferred").

The RTL is frozen. Since the freeze it has changed on main once, at a4862e9, for the stream queue (reason: the failing test `pairing_early_next`); release 1.4's clock gates (48b9166) lifted the freeze on a line that main no longer carries. The frozen outline is a die of 229.500 x 114.750 um and a core of 225.180 x 112.590 um, the outline that 56% starting utilization gave on the first synthesis (run r01); the specification's limits hold it as the goal `die_area_um2` of at most 26,335.2 um2. An RTL change now needs a reason from a report, a review finding or a failing test, named in its commit. The design is flat, so there is no hierarchy to time flat: every sign-off figure is already a flat figure.

## Targets and results

Figures come from run r51 (commit 096e05b's design and views, release 1.3.1) unless named otherwise, and run r52, its clean rebuild, gave the same sign-off figures; release 1.3's (run r47) are in brackets where they differ. Every timing and power figure rests on the typical-only fakeram7 views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup | 0.998 ns, both modes, SS, TT, FF; the recovery stage keeps 20 ps at every corner | +20.0 ps at SS, +154.9 ps at TT, +231.8 ps at FF in `func` (+20.0, +158.0, +225.8); +174.0 ps at SS in `shift` (+92.6) | r51 |
| Hold | 0 ps at SS, TT and FF; not below release 1.2's (+24.1, +12.3, +6.2) | +31.5 ps at SS, +18.2 ps at TT, +8.2 ps at FF, both modes (+31.1, +17.3, +8.9) | r51 |
| Fabric clock | 4.0 ns | met | r51 |
| Clock-path transition | 100 ps at every tree pin, SS, TT and FF, both modes; the tree's target 80 ps at SS | worst 98.1 / 95.2 / 95.9 ps at SS / TT / FF in both modes (85.9 / 82.5 / 84.8), a buffer input of the sequencer's event-gate branch; 10 buffer inputs over the 80 ps target at SS, up to 98.1 ps (18, up to 85.9 ps) | r51, `make clock_pins` and own check `check_clock_transition` |
| Clock-pin slew | 60 ps at TT at the register clock pins; the tree's target 57 ps | 40.4 ps (52.0); clock gates 24.8 ps (28.8), SRAM clock pins 24.4 ps (24.1) | r51, `make clock_pins` |
| Clock tree | | mean insertion 345.2 / 269.1 / 225.4 ps at SS / TT / FF (343.2 / 268.8 / 226.1), skew 94.3 ps (89.9), port skew 36.0 ps (37.9; limit 49.9 ps); 2,606 hold buffers (2,027); clock network 4.01 mW of the power (4.14) | r51 |
| Signal slew and capacitance | Liberty limits | clean; worst slew 309.0 ps at SS against 320 (319.2) | r51 |
| Routing | signals M2 to M7, M8 and M9 for power only | 0 router markers (detailed route, then an ECO that rerouted only its own 50 nets, whose second round passed the database on unchanged); the swap moved no wire | r51, own checks `check_eco` and `check_vt_swap` |
| Timing models | bound the routed block at SS, TT and FF | late and early model per corner, with the swapped cells' arcs; the read-back passes: every output figure lies 0.19 to 1.99 ps on the safe side of the routed block at SS, TT and FF, for each transition at 4, 23.5 and 38.5 fF, and every input figure equals it within 0.001 ps | r51, own check `check_views` |
| DRC, LVS | clean | DRC clean on 163 of the die's 276 windows (59.1%): the deck judges a sample of 56 windows in each run, and r51's draw and four more (`--seed` 1 to 4, on r51's build) judged 163 together; LVS clean | r51, four draws |
| Antenna | | the kit has no antenna rules | r51 |
| Static IR drop | under 3% per rail | 1.87% (11.8 mV) | r51 |
| Power | judged at SS on the workload; lower than release 1.2's (43.73 mW) by at least the leakage saved | 42.11 mW (42.20), 1.62 mW under release 1.2's for 1.02 mW of leakage saved: SRAMs 32.01 mW (32.01; 15.0 mW fixed figures, 17.01 from their views), registers 3.76 mW (3.78), clock network 4.01 mW (4.14), hold buffers 0.02 mW (0.01), other logic 2.30 mW (2.26); internal 22.78 mW, switching 3.10 mW | r51 |
| Leakage at SS | at most half of release 1.2's, 1.118 mW | 1.222 mW (1.213), missed: SRAMs 0.773 (0.773), clock network 0.152 (0.162), registers 0.057 (0.062), other logic 0.237 (0.214), hold buffers 0.004 (0.003); by flavour of the standard cells RVT 0.132 (0.132), LVT 0.218 (0.228), SLVT 0.099 mW (0.079) | r51 |
| Event interval | at most 350 cycles | 350 | r51, bench `test=workload` |
| Latency | at most 400 cycles | 379 | r51, bench `test=latency` |
| Cells | about 50,000, ceiling 100,000 | 75,827 after synthesis, 79,908 routed (76,217, 79,762) | r51 |
| Starting utilization and outline | 56%, 2:1 landscape, frozen at the RTL freeze | 55.5% at floorplan (55.8%), 62.0% routed (62.2%); die 229.50 x 114.75 um (26,335 um2), core 225.18 x 112.59 um | r51 |
| SLVT share | at most 25% of cells; not above release 1.2's 6.82% | 1.50% of routed cells (1.21%); 71,976 cells RVT (72,176) | r51, own check `check_slvt` |
| Bit-slice registers | within 1 um of their slots | 5,384 registers (lanes, node file, gather selects), worst 0.000 um after placement and after routing | r51 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | r51 |
| Mutants | 85% of all, 70% of control | 96.7% of all, 90.0% of control (95.0%); three survivors have written reasons (test plan) | r51 |
| Scan chains | 16, chain 15 on fab_clk | 16 chains over 11,344 flip-flops; the shift simulation passes on all of them on the routed netlist | r51 |
| Clean release run | within 4 hours at 8 threads (release 1.3's aim) | 4.01 h, 14,438 s (4.09 h, 14,731 s), 38 s over the aim; detailed route 2,032 s (1,990), ECO 2,919 s (3,222), swap stage 3,538 s (3,434) | r52 |

## Closed and open

Closed: the specification, interface, microarchitecture and test plan (`doc/`), the design review record, the reference model and its cases, the full-size RTL (frozen), the stream queue mend with its test `pairing_early_next`, the testbench with coverage and mutants in CI (locked since release 1.3's job), the constraints by mode with the clock-path transition limit, the floorplan (SRAM pins on the M4 tracks, pin channels, a row-free channel between the weight macros, taps in every row), scan chains, the clock trees of the specification's plan (inside the 100 ps clock-path limit at every pin, register clock pins under the 57 ps target, every net at the default wire rule since release 1.3), routing to GDS with 0 markers, the ECO stage that reroutes only its own nets, the threshold-voltage recovery stage that moves no cell and no wire, with its own check, the power read by kind (`flow/power_kinds.tcl`, `scripts/power_breakdown.py`, specification, Power), the hand-off views (`make views`) with late and early timing models that bound the routed block, their read-back as an own check, the slew report of every clock-tree pin (`make clock_pins`) and its own check, the integration notes (`doc/integration.rst`), the own checks, `make signoff` with SIGNOFF PASS from a clean checkout (r20 for release 1.0, r24 for release 1.1, r37 for release 1.2, r47 for release 1.3) and, for release 1.3.1, on r51's build (and from a clean checkout, r52), releases 1.0 (r21), 1.1 (r25), 1.2 (r38), 1.3 (r48) and 1.3.1 (r53), the cause of release 1.2's long route (runs r40 to r42) and its fix, and CI.

Open:

- Release 1.4 (the clock gates) is deferred and not on main (commit 2f01b3a; see "Release 1.4, deferred"): its candidate r50 failed the tree's limits and the event-window power target, and missed the leakage target of 1.235 mW (1.288 mW). A next attempt needs the stream queue mend on its RTL, a tree change for gated branches (a lane gate driving its leaves without a BUFx24 of its own, no delay buffers on the free clock, and copies of a buffer that a gate drives where its sinks spread over 60 um) and a keep on the step-valid copies in synthesis.
- The leakage target of release 1.3, half of release 1.2's (1.118 mW at SS), is missed: 1.222 mW in release 1.3.1 (r51) and 1.213 mW in release 1.3 (r47), against 2.237 mW. What kept each kind of cell from RVT (`flow/vt_kept.tcl` on r51's build and its power report; setup slack is the worst path through the cell at SS, TT or FF):

  | Kind | Cells kept LVT / SLVT | Their leakage at SS | Under 30 ps of setup through the cell | Held back by |
  |---|---|---|---|---|
  | SRAMs | 6 | 0.773 mW | | no other flavour |
  | clock tree (buffers, gates, dummy loads) | 1,904 / 45 | 0.152 mW | 306 | the stage's rule: the flavour sets insertion and skew |
  | other logic | 3,945 / 1,156 | 0.145 mW | 4,813 | the 20 ps setup margin |
  | registers | 868 / 0 | 0.020 mW | 614 | the setup margin; the other 254 by the paths of the registers on the same clock net (whose clock arrival moves with the pin's load), by hold or by a slew limit, which the stage does not tell apart |
  | hold buffers | 2 / 0 | 0.00002 mW | 0 | setup, hold or a slew limit, which the stage does not tell apart |

  In release 1.3 (r47) 5,633 cells off the trees kept LVT or SLVT (0.145 mW), 4,720 of them under 30 ps; in r51 5,971 (0.165 mW), 5,427 under 30 ps. Even with every cell off the tree in RVT, the block would leak about 1.07 mW (r51's kept cells' leakage scaled by the RVT to LVT and RVT to SLVT ratios of a DFFHQNx1 in the kit's SS views, 0.15 and 0.024; release 1.3: about 1.08 mW). Lower leakage needs cells off the trees with more setup slack at SS (the RTL is frozen, so a later job's synthesis or repair), an RVT clock tree judged against the tree's slew and skew targets, or SRAM views with a lower leakage.
- The worst clock-tree pin reads 98.1 ps at SS (r51), 1.9 ps under the 100 ps limit, against 85.9 ps in release 1.3: the input of a buffer under the sequencer's event gate (`clkbuf_1_0_0_u_sequencer.event_clock_part60/A`). The new placement gave a new tree, and the cause of the rise was not looked into. The tree's 80 ps target at SS is missed on 10 buffer inputs: four under the sequencer's event gate (82.5 to 98.1 ps), a leaf under the sorter's result gate (96.9 ps) and five node-file leaf parents behind the group gates (80.5 to 87.7 ps). A buffer fed by a clock gate is not copied, because copied gates' branches arrived up to 53 ps after the free registers (run r31). The attempts at the tree's structure are in the records of runs r27 to r35.
- The block holds 2,606 hold buffers (r51), against 2,027 in release 1.3 and 1,874 in release 1.1; the tree stage's hold repair inserted 2,216 of them. The rise was not looked into.
- Setup falls with the swap where the job of release 1.3 expected it to: +154.9 and +231.8 ps at TT and FF in `func` (release 1.2: +221.2 and +280.5). The worst signal slew at SS is 309.0 ps against the Liberty limit of 320 ps (release 1.3: 319.2 ps): the stage allows a swap up to the limit and keeps no margin under it. The stage with a 90% margin (release 1.4's line, commit b3805e6) stopped three times in r51 on pins whose slew rose with no swapped cell near them, and the cause was not found (run r51's record).
- The swap stage takes about 50 minutes (r51: 2,950 s; r47: 3,434 s). After a single pass whose check took any swap back, the next pass tries every remaining cell again.
- The flow's own final report at SS, which uses the flow constraints with `scan_en` and `scan_mode` free, reads +9.8 ps (r51; r47: +3.3 ps) on paths from those two ports, which no sign-off mode times. The swap stage loads SS, TT and FF in one session, and the port budgets then reference the register nearest the mean clock arrival over all three corners, not at SS alone, so the stage saw those paths with more slack. The stage's own check of each sign-off mode at SS, in a session of its own, and the sign-off judge the modes.
- The ECO's setup repair leaves out buffer removal, since in r51 the resizer's trial removal of a placement buffer stopped the stage with RSZ-0074 (run r51's record). Setup repair then sizes cells, swaps pins and adds buffers only.
- The double-width wire rule cannot be drawn in this kit: the width table of M2 to M7 allows the minimum width and then only widths that cover whole tracks (on M4 0.024 um, then 0.120 um), and the layers are rectangle-only (run r28's record). Five times the width on M6 and M7 also stops global route on GRT-0229 (run r30's record).
- GRT-0229, which stopped plan D of run r27 in its first global route, is a fault of the global router: where 17 or more ruled nets find no room on one edge, each is charged 100 times its cost and the sum passes the router's sanity bound (100 times the edge's capacity), so an overflow that it clears otherwise stops the run. The smallest case found and its steps are in run r27's record. The released tree, at the default rule, does not meet it.
- The ECO stage's route, though it moves no other wire, still takes 30 to 60 minutes: pin access and each iteration of the detailed router walk the whole die (r51: 2,714 s for round 1's three attempts, 50 nets; the stage 3,571 s).
- The clean release run took 14,438 s (r52, 4.01 hours at 8 threads), 38 s over release 1.3's aim of 4 hours (r47: 4.09 hours), with other runs beside it for part of the time: its ECO took 2,919 s, its swap stage 3,538 s and its detailed route 2,032 s.
- The abstract carries the RVT implant layers (RVTN, RVTP) among its obstructions since release 1.3; release 1.3.1's equals release 1.3's.
- The clock network's power of release 1.1 was not read, so the trees of releases 1.1 and 1.2 are compared by total power only (43.7 against 42.6 mW).
- Guide demand at global route reaches 2.30 of capacity on M2 at worst (r51, `make congestion`; release 1.3: 2.44, over the bit-slice arrays), although detailed route ends at 0 markers.
- Findings about the design, from the mutant draw (test plan): the `write` term in the clock-gate enable of each stub queue entry changes nothing at the ports, since with it stuck at 1 an entry is also loaded when no word for it arrives, which no read can see, so the term only saves clock power; the weight fetch's `MERGE` state test and the edge finder's start condition with the template access state stuck at idle change no behaviour at the ports either. Their mutants survive, with the reasons in the test plan.

## Release 1.4, deferred

Release 1.4 gates the clocks of the free-running registers in the RTL and rebuilds the block on release 1.3's outline, floorplan and constraints. Its RTL, slot stage, tree stage and records are at commit 2f01b3a; main returned to release 1.3's RTL, tree stage, slot stage (1335d51) and swap stage (see "Release 1.3.1"), kept the event-window power script, and carries the stream queue mend, which release 1.4's RTL lacks. Run r50 (`runs/r50_candidate_1_4.rst`) built 2f01b3a's flow from an empty build folder at 8 threads and gave SIGNOFF FAIL with 27 groups passed; `clocks` failed on four register clock pins of the weight fetch at 67.1 ps at TT (limit 60 ps), and its own clock-pin report reads 11 tree buffer inputs over the 100 ps clock-path limit at SS (worst 120.2 ps), all under a buffer that a clock gate drives.

| Figure at SS unless named | r50 | Release 1.3 (r47) | Target of the job |
|---|---|---|---|
| Register clock pins behind a clock gate | 11,207 of 11,429 (98.1%), 205 gates | 7,964 of 11,352 (70.2%), 101 gates | at least 95% |
| Power, whole workload (sign-off) | 39.86 mW | 42.20 mW | at most 40.2 mW |
| Standard cells over the event window (`make window_power`) | 15.39 mW | 14.80 mW | 1.2 mW below release 1.3's, missed |
| of it registers / clock network / hold buffers / other logic | 3.22 / 6.29 / 0.02 / 5.87 mW | 4.64 / 4.26 / 0.02 / 5.88 mW | |
| Standard cells over the whole workload (`make window_power`) | 7.84 mW | 10.18 mW | |
| Leakage | 1.288 mW, clock network 0.236 mW of it | 1.213 mW, clock network 0.162 mW | at most 1.235 mW, missed |
| Setup in `func`, SS / TT / FF | +20.0 / +149.8 / +220.0 ps | +20.0 / +158.0 / +225.8 ps | at least +20 ps at SS |
| Setup in `shift` at SS | +162.2 ps | +92.6 ps | met |
| Hold, SS / TT / FF, both modes | +13.1 / +19.0 / +9.8 ps | +31.1 / +17.3 / +8.9 ps | at least +6 ps |
| Worst tree pin, SS / TT / FF | 120.2 / 116.1 / 116.9 ps, 11 buffer inputs over 100 ps at SS | 85.9 / 82.5 / 84.8 ps | 100 ps, missed |
| Register clock pins at TT | 67.0 ps, four over 60 ps | 52.0 ps | 57 ps, missed |
| Port skew | 25.9 ps | 37.9 ps | 49.9 ps |
| Hold buffers | 1,326 | 2,027 | |
| Worst signal slew | 283.9 ps (274.4 before the swap) | 319.2 ps | at most 288 ps |
| SLVT share | 1,008 of 80,207 standard cells (1.26%) | 1.21% | |
| Interval, latency | 350, 379 cycles | 350, 379 | 350, at most 400 |
| Coverage, mutants | 99.6% lines, 99.3% branches; 96.7% of all and 90.0% of control mutants | 99.6, 99.3; 96.7, 95.0 | release 1.3's bars |
| Stages | route 2,515 s, ECO 3,831 s, swap 3,034 s, views 1,528 s; about 4.8 h in all with other runs beside it | 1,990, 3,222, 3,434, 1,180 s; 4.09 h | clean run within 4 hours |
| Own checks | 9 of 10; `check_clock_transition` failed | 10 of 10 | all |

What holds it back (run r50's record gives the detail):

- The tree. A buffer that a clock gate drives is not copied, and behind the node file's sum gates, the sorter's result gate and the sequencer's event gate it now drives 8 to 14 BUFx24 copies over 80 to 100 um, up to 120.2 ps at SS. Four weight-fetch register clock pins read 67.1 ps at TT.
- The event window. The registers take 1.42 mW less over the window, but the clock network takes 2.02 mW more: 286 more buffers above the leaves (the BUFx24 beside each new gate and the delay buffers that balance the early lane branches, which run on every edge) and 222 more leaf buffers, whose internal power doubled. Over the whole workload, where the enables are high a quarter of the time or less, the block saves 2.34 mW.
- Synthesis merges the per-cluster copies of the lane step valid, and the node file's two valids, into the sequencer's `stage_valid_q`, so one register drives the gates across the array. The flow keeps no copy yet.

## Release 1.3.1

Release 1.3.1 is commit 096e05b. It mends the stream queue, which lost the next crossing while a `last` waited for its partner, and lays the design out again on release 1.3's outline, floorplan, constraints and flow; the specification's limits and the locked testbench are those that the sign-off's `lock` group compares.

- The fault: a stream's `last` stayed at the head of its queue until the pairing unit gave its verdict, up to 64 cycles later, so a next event that the link rules allow (eight kept stubs right after the early `last`) met a full queue, and its eighth kept stub took the overflow path; the crossing gave no candidates and `UNPAIRED_COUNT` rose. Test `pairing_early_next` of `test=pairing` (written with the reference model: barrel early and endcap early, waiting on a null word and on a stub word, and a run of six crossings at the 350-cycle spacing) fails on release 1.3's RTL with 25 errors, `EVENT_COUNT` 8 of 15 and `UNPAIRED_COUNT` 14.
- The mend (commit a4862e9, `rtl/node_builder.sv`): the `last` leaves its queue at once and waits in a register of the node builder (`waiting_q`, one per stream), and that stream pops nothing more until the verdict. A verdict already there when the `last` reaches the head is taken in the same cycle, so every pop and event starts as before. The locked bench passes 12 of 12 with the new case, interval 350 and latency 379 cycles. The overflow rule outside the link rules is unchanged (specification, Events and pairing).
- The flow (run r51's record): the ECO's setup repair leaves out buffer removal (6800294), after the resizer's trial removal of a buffer stopped it with RSZ-0074; its marker reader keeps the report's escaped bus names (763574c), after a held net named `lane_value\[191\]` was not found and its short stayed; the swap stage is release 1.3's with one more take-back, the drivers of the other inputs of a path's cells where a miss has no swapped cell on or beside its path (776427d). `flow/cts.tcl` says above the tree builder that the stage keeps the default wire rule on every tree net.

From a fresh clone with an empty build folder, at 8 threads:

- r51: the layout run, `make views clock_pins gds final_report cts_report congestion` from commit a4862e9, restarted at the ECO and the swap stage after each of the mends above with the stages before them kept (`scripts/stage.py` compares content); its views are committed at 096e05b. Then `make signoff SIGNOFF_ARGS=--record` on the same build at 096e05b, which reran only the sign-off and the own checks: SIGNOFF PASS with 29 groups passed (frozen, antenna, levels and faults have nothing to judge, and record only writes with `--record`), the rebuild of all seven committed views among them, and all ten own checks passed. The figures that it wrote to `runs/signoff.csv` are committed with this release's record.
- r52: `make signoff SIGNOFF_ARGS=--record` from a fresh clone of 096e05b with an empty build folder, uninterrupted, built every stage, the swap, the GDS, the clock-pin report and the views, and gave SIGNOFF PASS with the same 29 groups passed and all ten own checks passed, in 14,438 s at 8 threads. Its databases up to the tree, its ECO and final DEF and netlist, its views, reports and pictures equal r51's byte for byte, the routed databases differ only in their own bytes (their DEF is equal), the GDS only in its dates, and the `runs/signoff.csv` that it wrote equals r51's.
- r53: `signoff run signoff/gnf_engine.toml --release` on r51's build gave SIGNOFF PASS under the release bars (30 groups passed, the record among them), in 1,521 s.
- DRC coverage: r51's own draw and four more (`--seed` 1 to 4, each with its own output folder, on r51's build) judged 163 of the die's 276 windows together (59.1%), with no violation in any (`scripts/drc_windows.py`); r53's draw judged the same windows as r51's.

| Figure at SS unless named | Release 1.3.1 (r51) | Release 1.3 (r47) |
|---|---|---|
| Setup in `func`, SS / TT / FF | +20.0 / +154.9 / +231.8 ps | +20.0 / +158.0 / +225.8 ps |
| Setup in `shift` at SS | +174.0 ps | +92.6 ps |
| Hold, SS / TT / FF, both modes | +31.5 / +18.2 / +8.2 ps | +31.1 / +17.3 / +8.9 ps |
| Worst tree pin, SS / TT / FF | 98.1 / 95.2 / 95.9 ps | 85.9 / 82.5 / 84.8 ps |
| Register clock pins at TT | 40.4 ps | 52.0 ps |
| Port skew | 36.0 ps | 37.9 ps |
| Hold buffers | 2,606 | 2,027 |
| Power, whole workload | 42.11 mW | 42.20 mW |
| Leakage | 1.222 mW | 1.213 mW |
| Worst signal slew | 309.0 ps | 319.2 ps |
| SLVT share | 1,201 of 79,908 standard cells (1.50%) | 966 of 79,762 (1.21%) |
| Cells after synthesis, flip-flops | 75,827, 11,354 | 76,217, 11,352 |
| Interval, latency | 350, 379 cycles | 350, 379 cycles |
| Coverage, mutants | 99.6% lines, 99.3% branches; 96.7% of all and 90.0% of control mutants | 99.6, 99.3; 96.7, 95.0 |

The release's views are the files in `views/` of commit 096e05b (abstract LEF, equal to release 1.3's; late and early Liberty at SS, TT and FF), written by r51's `make views`. The read-back passes on them (every output figure lies 0.19 to 1.99 ps on the safe side of the routed block at SS, TT and FF, for each transition at 4, 23.5 and 38.5 fF, and every input figure equals it within 0.001 ps). The mend was laid out by a new layout run, so no ECO or metal-change script on release 1.3's database was written. The record is `runs/r51_release_1_3_1.rst`. The integration notes (`doc/integration.rst`) and the pin order (`doc/pin_order.rst`, unchanged) go with the views.

## Release 1.3

Release 1.3 is commit 64ddaa1. It recovers leakage on the routed block and shortens the release run; the RTL, outline, floorplan, placement, constraints and the specification's limits are those of release 1.2, and the testbench and its cases are locked (the sign-off's `lock` group compares them). From a fresh clone of it, next to the locked limits, with an empty build folder:

- r47: `make signoff SIGNOFF_ARGS=--record` built every stage, the swap, the GDS, the clock-pin report and the views, and gave SIGNOFF PASS with 29 groups passed (frozen, antenna, levels and faults have nothing to judge, and record only writes with `--record`) and all ten own checks passed, in 14,731 s at 8 threads. Four DRC draws, a read of r46's kept cells and a CI rehearsal ran beside it at 4 threads and a lower priority (run r47's record). The figures that it wrote to `runs/signoff.csv` are committed with this release's record.
- r48: then `signoff run signoff/gnf_engine.toml --release` on r47's build gave SIGNOFF PASS under the release bars (30 groups passed, the record among them), in 1,948 s.
- DRC coverage: r47's own draw and four more (`--seed` 1 to 4, each with its own output folder, on r46's build, whose GDS equals r47's in every record but the dates of the begin records) judged 164 of the die's 276 windows together (59.4%), with no violation in any (`scripts/drc_windows.py`).

What changed from release 1.2:

- Threshold-voltage recovery (specification, Power). `make vt_swap`, in `make signoff` after the ECO and before the GDS, reads the ECO's database (`12_eco.odb`) with the RVT views and its own extraction at SS, TT and FF, and swaps every cell off the clock trees straight to RVT in batches, most setup slack first, then SLVT to LVT, then one cell at a time until none qualifies. After each batch or pass every endpoint must keep 20 ps of setup at every corner, no corner's worst hold may fall below its value before the swap, and no pin may go over its Liberty slew limit; the swaps near a miss are taken back. Clock-tree cells (root, upper, leaf and SRAM clock buffers, clock gates, the builder's dummy loads) keep their flavour. The stage then reads setup at SS in each sign-off mode in a session of its own and writes `final.odb`, `reports/vt_swap.tsv` (the swap list), `vt_swap.txt` and `vt_swap_modes.txt`; later sessions read the RVT views (`flow/flavours.tcl`) and the GDS streams RVT cells. The own check `check_vt_swap` compares its DEF with the ECO's: same instances, places, orientations and wiring, and only masters of the same size, pins and pin shapes in another flavour. It fails on each of the six bad pairs in `tests/cases/vt_swap_bad`, which `make ci` runs. In r47 it swapped 68,455 LVT and 3,721 SLVT cells to RVT and 713 SLVT cells to LVT: 60,626 logic cells, 10,246 registers and 2,017 hold buffers (`reports/vt_swap.txt`).
- Clock tree (commit 96b1efe): the upper tree nets keep the default wire rule. Release 1.2's double spacing on M4 to M7 for its 622 nets above the leaves made each detailed-route iteration about three times slower (next item). Without it every tree pin stays inside 100 ps (worst 85.9 ps at SS, against 94.6 ps with the rule), the register clock pins within 57 ps at TT (52.0 ps) and the port skew within 49.9 ps (37.9 ps); 18 buffer inputs are over the tree's 80 ps target at SS, all under 86 ps, against eight up to 94.6 ps.
- Route time (runs r40 to r42). Release 1.2's release run spent 9,408 s in detailed route against release 1.1's 1,720 s. Release 1.1's global route, routed again on this machine, took 1,821 s (r40), so the machine is not the cause. Iteration 0 of release 1.2's guides took 3.4 times release 1.1's CPU time with 44,772 markers; with the rule taken off the same guides, 33,302 markers and release 1.1's CPU time (r41, r42). The extra markers are on M4 to M7, the rule's layers. r47's detailed route took 1,990 s, and its clean run 4.09 hours against release 1.2's 5.8; the swap stage, new in this release, took 3,434 s of it.
- Power by kind (specification, Power). `flow/power_kinds.tcl` classifies every instance of a routed database by query (registers, clock root, upper, leaf and SRAM buffers, dummy loads, clock gates, hold buffers, other logic, SRAMs; unit; flavour; the clock gate in front of each register), and `scripts/power_breakdown.py` prints the tables from a sign-off power report; both fail on bad inputs. The specification holds release 1.2's tables at SS and TT (runs r37 and r43) and release 1.3's at SS (r47), the register clock gating with each gate's enable duty on the workload, and the savings that the breakdown points at for a later job, led by clock gating of the SRAMs (15.3 mW, an artefact of the fakeram7 view) and of the MAC lane pipeline (about 2 mW).

| Figure at SS on the workload | Release 1.2 (r37) | Release 1.3 (r47) |
|---|---|---|
| Total power | 43.73 mW | 42.20 mW |
| SRAMs (fixed figures and views) | 32.02 mW | 32.01 mW |
| Registers | 4.21 mW | 3.78 mW |
| Clock network (tree buffers, dummy loads, gates) | 4.08 mW | 4.14 mW |
| Hold buffers | 0.03 mW | 0.01 mW |
| Other logic | 3.38 mW | 2.26 mW |
| Leakage | 2.237 mW | 1.213 mW |
| of it SRAMs and clock network, which keep their flavour | 0.935 mW | 0.935 mW |
| of it registers, hold buffers and other logic | 1.301 mW | 0.278 mW |
| Standard cells RVT / LVT / SLVT | 0 / 74,674 / 5,467 | 72,176 / 6,620 / 966 |

The leakage target, half of release 1.2's (1.118 mW), is missed by 0.095 mW. The SRAMs and the clock network keep 0.935 mW, which leaves 0.183 mW for every other cell. The 5,633 cells off the trees that kept LVT or SLVT leak 0.145 mW, and 4,720 of them have under 30 ps of setup slack through them at some corner, within a swap's delay of the 20 ps margin (`flow/vt_kept.tcl` on r47's build, Open). Even with every cell off the tree in RVT the block would leak about 1.08 mW. The total fell by 1.53 mW, more than the 1.02 mW of leakage saved: the standard cells' internal and switching power fell by 0.50 mW as well (11.71 to 10.19 mW for the standard cells in all), with the swap and the tree's new routing (wire length 655,126 um, against 672,808 um) both in it. Setup at TT and FF falls with the swap (+158.0 and +225.8 ps in `func`, against +221.2 and +280.5), as does setup in `shift` at SS (+92.6 ps, against +217.9), while hold rises at every corner.

The release's views are the files in `views/` of commit 64ddaa1 (abstract LEF; late and early Liberty at SS, TT and FF), written by run r46 (main's candidate flow from an empty build folder, `make clock_pins` then `make signoff`) and rebuilt by r47 byte for byte. The timing models carry the RVT cells' arcs; the abstract adds the RVT implant layers (RVTN, RVTP) to its obstructions and is otherwise release 1.2's. The read-back passes on r47's views (every output figure lies 0.25 to 1.87 ps on the safe side of the routed block at SS, TT and FF, for each transition at 4, 23.5 and 38.5 fF, and every input figure equals it within 0.001 ps). The records are `runs/r39_vt_swap.rst` (the first draft of the stage), `runs/r40_route_time.rst`, `runs/r46_candidate_1_3.rst` and `runs/r47_release_1_3.rst`. The integration notes (`doc/integration.rst`) and the pin order (`doc/pin_order.rst`, unchanged) go with the views.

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
| `VT_KEPT_POWER=build/signoff/gnf_engine/power/instances.tsv VT_KEPT_KINDS=kinds.tsv openroad -exit -no_init -threads 4 flow/vt_kept.tcl` | read-only report on the cells that the swap left in LVT or SLVT: by kind (from the table of `flow/power_kinds.tcl`) and flavour, the setup slack of the worst path through each at any corner and their leakage at SS from the sign-off's power report (`reports/vt_kept.txt`, `vt_kept.tsv`); not a stage of `make signoff`; fails on a missing input, an unreadable power line or an unknown kind (`tests/cases/vt_kept_bad`) |
| `make window_power` | power at SS over the workload's event window (first stub word to last candidate word) and over the whole simulation, from a simulation of the final netlist with the routed parasitics, by kind, unit and flavour (`build/flow/window_power/tables_*.rst`, `summary.txt`); shows its bad input failing first (`tests/cases/window_power_bad`) |
| `scripts/gate_duty.py --odb build/flow/final.odb --kinds build/flow/reports/power_kinds.tsv --work build/flow/window_power` | each clock gate's enable duty over both windows, the share of register clock pins behind a gate and the free register groups; fails on a cut activity table (`tests/cases/gate_duty_bad`) |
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
| `views/` | hand-off views of release 1.3.1 (abstract LEF, late and early Liberty at SS, TT and FF), generated by `make views` in run r51 and compared equal by the rebuild check of its sign-off, whose own checks read them back. Release 1.3's views are those of commit 64ddaa1, release 1.2's those of 2c0d3c3, release 1.1's those of 20348ca |
