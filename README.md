# GNF engine

The GNF engine is the overlap-region muon graph-network fusion engine of a Level-1 muon trigger ASIC. One engine takes the barrel and endcap stubs of one bunch crossing every 350 cycles, builds a graph of up to 16 nodes, runs two message-passing layers and an output head on 32 INT8 multiply-accumulate lanes, and sends its three best candidates out. It is built as one flat ASAP7 hard macro, `gnf_engine`, at 1.002 GHz, with six fakeram7 SRAM macros.

![placed design](runs/placed.png)

The picture shows the placed design of run r03: stub buffers at the west corners, template macros beside the edge finder, the node file as bit-sliced columns (blue), the lane registers as horizontal slices (red) and the weight macros at the east end.

**The design is not signed off.** Placement meets its setup target. The first pass beyond placement built the scan chains, the clock trees and a global route without overflow, but setup after the tree misses by 172 ps in one lane and detailed routing did not converge (run r05). A shortened route was streamed to GDS and run through a whole sign-off, which failed on setup, hold, clock slew, routing, DRC and LVS (run r06); IR drop was 1.87% and power 42.7 mW.

## Targets and results

Figures come from the runs named, on the RTL of commit cb96114 unless stated. Timing before the clock tree uses ideal clocks and wires estimated from placement, and every timing figure rests on the typical-only fakeram7 views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 0.998 ns at SS 0.63 V 100 C | placed setup WNS +21.2 ps with scan_en free, +74.2 ps in func mode; TNS 0 | r03 |
| Hold (placed, SS) | 0 ps | +17.5 ps | r03 |
| Setup and hold after the clock tree and global route | 0 ps | SS setup -171.6 ps (87 endpoints, most in lane 25), SS hold +10.6 ps, FF setup +161.9 ps, FF hold +0.5 ps | r04 |
| Fabric clock | 4.0 ns | placed setup WNS +1749 ps | r03 |
| Event interval | at most 350 cycles | 350 (longest spacing of outputs, worst-case events every 350 cycles) | bench `test=workload` |
| Latency | at most 400 cycles | 379 | bench `test=latency` |
| Cells | about 50,000, ceiling 100,000 | 76,490 after synthesis | r01 |
| Starting utilization | 56% | 55.9% at floorplan, 59.0% after placement | r01, r03 |
| Outline | 2:1 landscape | die 229.50 x 114.75 um, core 225.18 x 112.59 um | r01 |
| SLVT share | at most 25% of cells | 8.1% | r03 |
| Bit-slice registers | within 1 um of their slots | 5,376 registers, worst 0.000 um after detailed placement | r03 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | `signoff --only coverage` |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%) and 19 of 20 (95%) | `signoff --only mutants` |
| Scan chains | 16, chain 15 on fab_clk | 16 chains of 750 or 751 core_clk and 95 fab_clk flip-flops; shift simulation passes on all 16 | r04 |
| Routing layers | signals M1 to M7, power M8 and M9 | global route on M2 to M7 without overflow; detailed route not converged (about 19,800 markers, mostly M4 and M5) | r04, r05 |
| IR drop | under 3% per rail | not measured yet | |
| Hold at FF, shift mode, DRC, LVS | clean | not run yet | |

## Closed and open

Closed: the specification, interface, microarchitecture and test plan (`doc/`), the design review record, the reference model and its cases, the full-size RTL, the testbench (eight runs, all passing, with coverage and mutants over their bars), the constraints by mode, the flow through detailed placement with setup met at SS, and CI.

Open, listed in `signoff/pending` with figures:

- the scan chains are stitched only after placement, so the floorplan check in CI sees them unstitched;
- the power grid also puts block pins on M8 at the west and east edges, where the plan has M9 only;
- a tap gap near x = 100 um leaves 17 to 24 cells more than 30 um from a tap at global placement.

Open and not yet in `signoff/pending`, because they come from a sign-off run outside `make signoff` (run r06): setup at SS (-100.8 ps, lane 25) and hold at FF (-2.1 ps), clock slew at TT (80 ps against 60), port skew, slew on the `scan_en` distribution, routing markers at the SRAM pin edges, DRC, LVS, and the unexplained `rtl` and `structure` failures. The hand-off views (LEF, Liberty at SS and FF) are not built. The RTL is not frozen and the outline is still derived from each netlist.

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/gnf_engine.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and `scripts/check_floorplan.py`.

| Command | Does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, bit slices, taps and grid, global and detailed placement, each saved in `build/flow/` |
| `make report image` | placed timing report and picture |
| `make grt` | scan stitching, clock trees with repair at SS and FF, global route with repair |
| `make signoff` | every stage to GDS, then `signoff run` and the own checks (does not complete yet: detailed routing does not converge) |
| `scripts/check_scan.py build/flow/8_stitch.odb --chains build/flow/chains.tsv --build build/scan` | scan shift simulation through every chain |
| `python3 -m model.generate` | rewrites the test cases in `tests/cases/` from the reference model |
| `python3 -m unittest discover -s model` | unit tests of the model |
| `scripts/check_xprop.sh --build build/xprop` | four-state reset simulation in Icarus |
| `scripts/check_slots.py build/flow/7_place.odb build/flow/slots.tsv` | bit-slice registers on their slots |
| `scripts/check_slvt.py build/flow/7_place.odb` | SLVT share |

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
| `runs/` | run table and records |
