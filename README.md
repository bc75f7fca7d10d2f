# GNF engine

The GNF engine is the overlap-region muon graph-network fusion engine of a Level-1 muon trigger ASIC. One engine takes the barrel and endcap stubs of one bunch crossing every 350 cycles, builds a graph of up to 16 nodes, runs two message-passing layers and an output head on 32 INT8 multiply-accumulate lanes, and sends its three best candidates out. It is built as one flat ASAP7 hard macro, `gnf_engine`, at 1.002 GHz, with six fakeram7 SRAM macros.

![placed design](runs/placed.png)

The picture shows the placed database of run r20, the release build, drawn by `scripts/layout_image.py`: the six SRAM macros in green (stub buffers at the west corners, templates beside the edge finder, weights at the east end with the row-free channel between them), the node file bit slices in blue with the gather selects in purple at its middle, the lane registers in red, and all other cells in grey. `runs/routed.png` shows the routed wires of the same run. Both pictures were first committed from r19, and r20 drew them again byte for byte.

**The design is signed off and released as 1.0 at commit 4b4c84d.** Run r20, `make signoff` from a clean checkout of 4b4c84d with an empty build folder and nothing started by hand, gave SIGNOFF PASS (30 groups, the lock and rebuild checks among them), and all six own checks passed on its routed database. Run r21, `signoff run signoff/gnf_engine.toml --release` on r20's build, gave SIGNOFF PASS under the release bars. `signoff/pending` is empty. Every figure of r20 equals that of r19 (commit d72919f, the closing run), and r20's views equal those committed in `views/` byte for byte. Later commits change only documents and run records.

The RTL is frozen from commit 895f572 on. The frozen outline is a die of 229.500 x 114.750 um and a core of 225.180 x 112.590 um, the outline that 56% starting utilization gave on the first synthesis (run r01); the specification's limits hold it as the goal `die_area_um2` of at most 26,335.2 um2. An RTL change now needs a reason from a report, a review finding or a failing test, named in its commit. The design is flat, so there is no hierarchy to time flat: every sign-off figure is already a flat figure.

## Targets and results

Figures come from run r20 (commit 4b4c84d, release 1.0) unless named otherwise; r19 (commit d72919f) and r21 gave the same figures. Every timing and power figure rests on the typical-only fakeram7 views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup | 0.998 ns, both modes, SS, TT, FF | +21.2 ps at SS, +198.2 ps at TT, +257.4 ps at FF in `func`; +237.5 ps at SS in `shift` | r20 |
| Hold | 0 ps at SS, TT and FF | +11.0 ps at SS, +12.4 ps at TT, +6.1 ps at FF, both modes | r20 |
| Fabric clock | 4.0 ns | met | r20 |
| Clock-pin slew | 60 ps at TT | 59.9 ps (0.1 ps of margin) | r20 |
| Clock tree | | mean insertion 344.5 / 256.2 / 207.1 ps at SS / TT / FF, skew 93.3 ps, port skew 42.7 ps (limit 49.9 ps); 1,874 hold buffers | r20 |
| Signal slew and capacitance | Liberty limits | clean; worst slew 269.3 ps at SS against 320 | r20 |
| Routing | signals M2 to M7, M8 and M9 for power only | 0 router markers (detailed route, then ECO whole-block route) | r20 |
| DRC, LVS | clean | clean | r20 |
| Antenna | | the kit has no antenna rules | r20 |
| Static IR drop | under 3% per rail | 1.87% (11.8 mV) | r20 |
| Power | | 42.6 mW on the workload, 32.0 mW of it the fixed SRAM figures | r20 |
| Event interval | at most 350 cycles | 350 | r20, bench `test=workload` |
| Latency | at most 400 cycles | 379 | r20, bench `test=latency` |
| Cells | about 50,000, ceiling 100,000 | 76,217 after synthesis, 79,273 routed | r20 |
| Starting utilization and outline | 56%, 2:1 landscape, frozen at the RTL freeze | 55.8% at floorplan, 61.3% routed; die 229.50 x 114.75 um (26,335 um2), core 225.18 x 112.59 um | r20 |
| SLVT share | at most 25% of cells | 6.87% of routed cells | r20 |
| Bit-slice registers | within 1 um of their slots | 5,384 registers (lanes, node file, gather selects), worst 0.000 um after placement and after routing | r20 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | r20 |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95.0% of control; two survivors have written reasons (test plan) | r20 |
| Scan chains | 16, chain 15 on fab_clk | 16 chains; the shift simulation passes on all of them on the routed netlist | r20 |

## Closed and open

Closed: the specification, interface, microarchitecture and test plan (`doc/`), the design review record, the reference model and its cases, the full-size RTL (frozen), the testbench with coverage and mutants in CI, the constraints by mode, the floorplan (SRAM pins on the M4 tracks, pin channels, a row-free channel between the weight macros, taps in every row), scan chains, clock trees (SRAM clocks a level early, spread leaves split), routing to GDS with 0 markers, the ECO stage, the hand-off views (`make views`) and their read-back, the integration notes (`doc/integration.rst`), the own checks, `make signoff` from a clean checkout with SIGNOFF PASS (r19, and r20 at the release commit), release 1.0 (r21), and CI.

Open:

- The clock-pin slew at TT has 0.1 ps of margin (59.9 ps against 60). Splitting more leaves (40 ps, run r14) gave 51.5 ps but broke the port skew, because each split adds a stage. Splitting a leaf at its own level would give both and is not built yet. The worst pin, `u_node_builder.g_node[8].quality_q[2]`, sits on a leaf of 11 registers in two groups about 30 um apart, with its BUFx12f between them; at the tree stage the placement estimate put that leaf under the 50 ps split threshold at SS.
- The read-back of the views fails on 31 output bits. The timing model's late clock to output is up to 3.7 ps short of the routed database, and its early clock to output is up to 20.5 ps late. Both are limits of a single-table model and are given as margins in the integration notes.
- Every ECO reroute moves the worst setup slack by up to about 20 ps either way (runs r12, r13, r19). The stage's 20 ps setup margin covers that on r19.
- A finding about the design: the `write` term in the clock-gate enable of each stub queue entry changes nothing at the ports. With it stuck at 1 an entry is also loaded when no word for it arrives, which no read can see, so the term only saves clock power. Its mutant survives, with the reason in the test plan.

## Release 1.0

Release 1.0 is commit 4b4c84d. From a fresh clone of it, next to the locked limits, with an empty build folder:

- r20: `make signoff` built every stage, the GDS and the views, and gave SIGNOFF PASS with 30 groups passed (frozen, antenna, levels and faults have nothing to judge) and all six own checks passed, in 6,795 s at 8 threads.
- r21: then `signoff run signoff/gnf_engine.toml --release` on r20's build gave SIGNOFF PASS under the release bars, in 1,249 s.

The release's views are the files in `views/` (abstract LEF, Liberty at SS and FF), which r20 rebuilt byte for byte; `make views` writes the rest (Liberty at TT, netlist, SPEF, the SDC of each mode). Their read-back on r20's build gave the same result as on r19's: the abstract equals the GDS and every input and clock figure equals the routed database, and 31 output bits stay a listed miss (see Open). The record is `runs/r20_release_1_0.rst`. The integration notes (`doc/integration.rst`) and the pin order (`doc/pin_order.rst`) go with the views.

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/gnf_engine.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and `scripts/check_floorplan.py --before-stitch`.

| Command | Does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, bit slices, taps and grid, global and detailed placement, each saved in `build/flow/` |
| `make report image` | placed timing report and picture |
| `make grt` | scan stitching, clock trees with repair at SS and FF, global route with repair |
| `make route` | detailed route (at most 20 iterations), saved before fill |
| `make eco gds` | ECO on the routed database in two rounds (each repairs at SS and FF from its own extraction and reroutes the whole block from the guides only where a setup, hold, slew or capacitance miss or a router marker is left), fill, GDS and the routed picture |
| `make congestion` | guide demand per global-routing cell, over the die and between the weight macros (`build/flow/reports/congestion*.png`) |
| `make signoff` | every stage to GDS, the hand-off views, then `signoff run` and the own checks (`scripts/own_checks.py`); fails on any miss not listed in `signoff/pending` |
| `make signoff SIGNOFF_ARGS=--record` | the same, and writes `runs/signoff.csv` |
| `make views` | abstract LEF, Liberty at SS, TT and FF (written without the port driver), netlist, SPEF and the SDC of each mode in `build/flow/views/`, one corner a session |
| `scripts/readback_views.py` | reads the views back against the GDS and the routed database (integration notes give the command) |
| `scripts/check_scan.py build/flow/final.odb --chains build/flow/chains.tsv --build build/scan` | scan shift simulation through every chain |
| `python3 -m model.generate` | rewrites the test cases in `tests/cases/` from the reference model |
| `python3 -m unittest discover -s model` | unit tests of the model |
| `scripts/check_xprop.sh --build build/xprop` | four-state reset simulation in Icarus |
| `scripts/check_slots.py build/flow/final.odb build/flow/slots.tsv` | bit-slice registers on their slots |
| `scripts/check_slvt.py build/flow/final.odb` | SLVT share |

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
| `views/` | hand-off views of release 1.0 (abstract LEF, Liberty at SS and FF), generated by `flow/views.tcl` in run r19, rebuilt unchanged by r20, and committed for the sign-off's rebuild check |
