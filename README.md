# GNF engine

The GNF engine is the overlap-region muon graph-network fusion engine of a Level-1 muon trigger ASIC. One engine takes the barrel and endcap stubs of one bunch crossing every 350 cycles, builds a graph of up to 16 nodes, runs two message-passing layers and an output head on 32 INT8 multiply-accumulate lanes, and sends its three best candidates out. It is built as one flat ASAP7 hard macro, `gnf_engine`, at 1.002 GHz, with six fakeram7 SRAM macros.

![placed design](runs/placed.png)

The picture shows the placed database of run r19, drawn by `scripts/layout_image.py`: the six SRAM macros in green (stub buffers at the west corners, templates beside the edge finder, weights at the east end with the row-free channel between them), the node file bit slices in blue with the gather selects in purple at its middle, the lane registers in red, and all other cells in grey. `runs/routed.png` shows the routed wires of the same run.

**The design is signed off.** Run r19, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit d72919f with an empty build folder and nothing started by hand, gave SIGNOFF PASS, and all six own checks passed on its routed database. `signoff/pending` is empty. Later commits add documents, run records, r19's views in `views/` and the `[[rebuilt]]` entries that compare them; no flow input changes, so the figures below hold for the current commit. Release 1.0 is not made yet (see below).

The RTL is frozen from commit 895f572 on. The frozen outline is a die of 229.500 x 114.750 um and a core of 225.180 x 112.590 um, the outline that 56% starting utilization gave on the first synthesis (run r01); the specification's limits hold it as the goal `die_area_um2` of at most 26,335.2 um2. An RTL change now needs a reason from a report, a review finding or a failing test, named in its commit. The design is flat, so there is no hierarchy to time flat: every sign-off figure is already a flat figure.

## Targets and results

Figures come from run r19 (commit d72919f) unless named otherwise. Every timing and power figure rests on the typical-only fakeram7 views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup | 0.998 ns, both modes, SS, TT, FF | +21.2 ps at SS, +198.2 ps at TT, +257.4 ps at FF in `func`; +237.5 ps at SS in `shift` | r19 |
| Hold | 0 ps at SS, TT and FF | +11.0 ps at SS, +12.4 ps at TT, +6.1 ps at FF, both modes | r19 |
| Fabric clock | 4.0 ns | met | r19 |
| Clock-pin slew | 60 ps at TT | 59.9 ps (0.1 ps of margin) | r19 |
| Clock tree | | mean insertion 344.5 / 256.2 / 207.1 ps at SS / TT / FF, skew 93.3 ps, port skew 42.7 ps (limit 49.9 ps); 1,874 hold buffers | r19 |
| Signal slew and capacitance | Liberty limits | clean; worst slew 269.3 ps at SS against 320 | r19 |
| Routing | signals M2 to M7, M8 and M9 for power only | 0 router markers (detailed route, then ECO whole-block route) | r19 |
| DRC, LVS | clean | clean | r19 |
| Antenna | | the kit has no antenna rules | r19 |
| Static IR drop | under 3% per rail | 1.87% (11.8 mV) | r19 |
| Power | | 42.6 mW on the workload, 32.0 mW of it the fixed SRAM figures | r19 |
| Event interval | at most 350 cycles | 350 | r19, bench `test=workload` |
| Latency | at most 400 cycles | 379 | r19, bench `test=latency` |
| Cells | about 50,000, ceiling 100,000 | 76,217 after synthesis, 79,273 routed | r19 |
| Starting utilization and outline | 56%, 2:1 landscape, frozen at the RTL freeze | 55.8% at floorplan, 61.3% routed; die 229.50 x 114.75 um (26,335 um2), core 225.18 x 112.59 um | r19 |
| SLVT share | at most 25% of cells | 6.87% of routed cells | r19 |
| Bit-slice registers | within 1 um of their slots | 5,384 registers (lanes, node file, gather selects), worst 0.000 um after placement and after routing | r19 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | r19 |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95.0% of control; two survivors have written reasons (test plan) | r19 |
| Scan chains | 16, chain 15 on fab_clk | 16 chains; the shift simulation passes on all of them on the routed netlist | r19 |

## Closed and open

Closed: the specification, interface, microarchitecture and test plan (`doc/`), the design review record, the reference model and its cases, the full-size RTL (frozen), the testbench with coverage and mutants in CI, the constraints by mode, the floorplan (SRAM pins on the M4 tracks, pin channels, a row-free channel between the weight macros, taps in every row), scan chains, clock trees (SRAM clocks a level early, spread leaves split), routing to GDS with 0 markers, the ECO stage, the hand-off views (`make views`) and their read-back, the integration notes (`doc/integration.rst`), the own checks, `make signoff` from a clean checkout with SIGNOFF PASS (r19), and CI.

Open:

- Release 1.0: the LEF and the SS and FF Liberty of r19 are committed in `views/` and named under `[[rebuilt]]`; a clean `make signoff` and `signoff run --release` at that commit are not made yet.
- The clock-pin slew at TT has 0.1 ps of margin (59.9 ps against 60). Splitting more leaves (40 ps, run r14) gave 51.5 ps but broke the port skew, because each split adds a stage. Splitting a leaf at its own level would give both and is not built yet.
- The read-back of the views fails on 31 output bits. The timing model's late clock to output is up to 3.7 ps short of the routed database, and its early clock to output is up to 20.5 ps late. Both are limits of a single-table model and are given as margins in the integration notes.
- Every ECO reroute moves the worst setup slack by up to about 20 ps either way (runs r12, r13, r19). The stage's 20 ps setup margin covers that on r19.
- `duplicates` lists two similar event setups in the bench's gather-order test.

## Release 1.0

Not made yet. The candidate is the flow of commit d72919f, whose run r19 signed off, with r19's views committed in `views/` under `[[rebuilt]]`. The views of two separate builds of that flow (r19, and the r18 clone carried on to d72919f) are byte for byte equal. The release needs one clean `make signoff` at the commit that holds the views, and `signoff run signoff/gnf_engine.toml --release`, each recorded in `runs/`.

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
| `views/` | hand-off views of run r19 (abstract LEF, Liberty at SS and FF), generated by `flow/views.tcl` and committed unchanged for the sign-off's rebuild check |
