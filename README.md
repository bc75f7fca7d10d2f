# GNF engine

The GNF engine is the overlap-region muon graph-network fusion engine of a Level-1 muon trigger ASIC. One engine takes the barrel and endcap stubs of one bunch crossing every 350 cycles, builds a graph of up to 16 nodes, runs two message-passing layers and an output head on 32 INT8 multiply-accumulate lanes, and sends its three best candidates out. It is built as one flat ASAP7 hard macro, `gnf_engine`, at 1.002 GHz, with six fakeram7 SRAM macros.

![placed design](runs/placed.png)

The picture shows the placed database of run r12, drawn by `scripts/layout_image.py`: the six SRAM macros in green (stub buffers at the west corners, templates beside the edge finder, weights at the east end with the row-free channel between them), the node file bit slices in blue with the gather selects in purple at its middle, the lane registers in red, and all other cells in grey. `runs/routed.png` shows the routed wires of the same run.

**The design is not signed off.** Run r12, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 2a8133d with nothing started by hand, gave SIGNOFF FAIL with 25 groups passing and two failing: setup misses by 5.2 ps at SS in `func` on 2 endpoints, and 15 pins exceed the 320 ps signal slew limit by up to 5.5 ps. Both come from the ECO stage, whose whole-block reroute took back part of its repair and had no design repair after it. Hold, the clock tree, routing (0 markers), DRC, LVS, IR drop, power and everything functional pass, and all six own checks pass on the routed database. Both misses are rows of `signoff/pending`. Later commits change documents and run records only, so the figures below hold for the current commit.

The RTL is frozen from commit 895f572 on. The frozen outline is a die of 229.500 x 114.750 um and a core of 225.180 x 112.590 um, the outline that 56% starting utilization gave on the first synthesis (run r01); the specification's limits hold it as the goal `die_area_um2` of at most 26,335.2 um2. An RTL change now needs a reason from a report, a review finding or a failing test, named in its commit. The design is flat, so there is no hierarchy to time flat: every sign-off figure is already a flat figure.

## Targets and results

Figures come from run r12 (commit 2a8133d) unless named otherwise. Every timing and power figure rests on the typical-only fakeram7 views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup | 0.998 ns, both modes, SS, TT, FF | -5.2 ps at SS in `func` (2 endpoints: the edge gather and one lane); +198.7 ps at TT, +259.1 ps at FF; met in `shift` | r12 |
| Hold | 0 ps at SS, TT and FF | +9.4 ps at SS, +9.5 ps at TT, +4.1 ps at FF, both modes | r12 |
| Fabric clock | 4.0 ns | met | r12 |
| Clock-pin slew | 60 ps at TT | 58.3 ps | r12 |
| Clock tree | | mean insertion 344.7 ps at SS, skew 93.6 ps, port skew 42.3 ps (limit 49.9 ps); 1,871 hold buffers | r12 |
| Signal slew and capacitance | Liberty limits | 1 pin at SS (324.3 ps) and 14 at FF (325.5 ps) over 320 ps; capacitance clean | r12 |
| Routing | signals M2 to M7, M8 and M9 for power only | 0 router markers (detailed route 7 iterations, ECO reroute 0) | r12 |
| DRC, LVS | clean | clean | r12 |
| Antenna | | the kit has no antenna rules | r12 |
| Static IR drop | under 3% per rail | 1.87% (11.8 mV) | r12 |
| Power | | 42.6 mW on the workload, 32.0 mW of it the fixed SRAM figures | r12 |
| Event interval | at most 350 cycles | 350 | r12, bench `test=workload` |
| Latency | at most 400 cycles | 379 | r12, bench `test=latency` |
| Cells | about 50,000, ceiling 100,000 | 76,217 after synthesis, 78,480 routed | r12 |
| Starting utilization and outline | 56%, 2:1 landscape, frozen at the RTL freeze | 55.8% at floorplan, 60.8% routed; die 229.50 x 114.75 um (26,335 um2), core 225.18 x 112.59 um | r12 |
| SLVT share | at most 25% of cells | 6.72% of routed cells | r12 |
| Bit-slice registers | within 1 um of their slots | 5,384 registers (lanes, node file, gather selects), worst 0.000 um after placement and after routing | r12 |
| Coverage | 90% of lines and branches | pass | r12 |
| Mutants | 85% of all, 70% of control | pass; the in-edge count mutant is now killed, two survivors have written reasons (test plan) | r12 |
| Scan chains | 16, chain 15 on fab_clk | 16 chains; the shift simulation passes on all of them on the routed netlist | r12 |

## Closed and open

Closed: the specification, interface, microarchitecture and test plan (`doc/`), the design review record, the reference model and its cases, the full-size RTL (frozen), the testbench with coverage and mutants in CI, the constraints by mode, the floorplan (SRAM pins on the M4 tracks, pin channels, a row-free channel between the weight macros, taps in every row), scan chains, clock trees (SRAM clocks a level early, spread leaves split), routing to GDS with 0 markers, the ECO stage, the hand-off views (`make views`) and their read-back (run r09), the integration notes (`doc/integration.rst`), the own checks, `make signoff` from a clean checkout (r12), and CI.

Open, each a row of `signoff/pending` with its figure from r12:

- setup at SS, -5.2 ps on 2 endpoints, left by the ECO stage's whole-block reroute after a repair with a 5 ps margin;
- signal slew, 15 pins up to 5.5 ps over 320 ps, on nets that reroute lengthened with no design repair after it.

Also open: the read-back of the views fails on 71 output bits, whose late clock to output in the timing model is up to 4.25 ps short of the routed database (run r09, listed in the integration notes); the committed views under `[[rebuilt]]` and release 1.0 wait for a signed-off run.

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/gnf_engine.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and `scripts/check_floorplan.py --before-stitch`.

| Command | Does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, bit slices, taps and grid, global and detailed placement, each saved in `build/flow/` |
| `make report image` | placed timing report and picture |
| `make grt` | scan stitching, clock trees with repair at SS and FF, global route with repair |
| `make route` | detailed route (at most 20 iterations), saved before fill |
| `make eco gds` | ECO on the routed database (repair at SS and FF from its own extraction, whole-block reroute from the guides, fill), GDS and the routed picture |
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
