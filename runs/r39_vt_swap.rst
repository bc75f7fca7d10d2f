==================================================
r39 and r44: threshold-voltage swap on release 1.2
==================================================

Release 1.2 holds no RVT cell: the repair stages load only the LVT and SLVT
views, so every path is built of LVT with 5,467 SLVT cells, including paths
with over 200 ps of setup slack at SS. The stage ``flow/vt_swap.tcl`` swaps
cells of the routed block to a slower flavour of the same size after the ECO
(rules in the specification, Power). It was first tried by hand on release
1.2's ECO database (runs r44), then run by ``make`` on a copy of r37's build
(run r39).

r44: trials on the ECO database
===============================

Five sessions ran drafts of the stage on r37's ``final.odb`` (the ECO's
output), each in a scratch folder. Each found a fault that the next draft
mended:

* One swap at a time with a pin check took 130 ms a cell, about three hours
  for the block. The bulk now goes in batches of 4,000 cells, each followed by
  an endpoint check that takes back the swaps near every path under its
  limit.
* The timer frees its paths at the next search, and reading a path's points
  after another search crashed the session (signal 11 in
  ``PathExpanded::expand``). Each path's pins are now read at once.
* The database counts a clock gate as sequential, so the tree walk stopped at
  the gates and the buffers behind them were swapped. The first batch then
  moved the capture clock of ``u_node_file.head_raw_q[42]`` by 11.8 ps and hold
  at SS fell from +32.8 to +19.7 ps on its scan path. ICG cells are now tree
  cells.
* The timer names instances without the escapes that the database keeps
  (``head_raw_q[34]`` against ``head_raw_q\[34\]``), so paths did not find
  their cells. A table keyed by the bare name now does.
* Taking back every cell near a setup miss undid 37,029 swaps. A setup miss
  now takes back only the cells on its path, those of the latest batch first.

r39: the stage in the flow
==========================

Run r39 pulled commit 5e76a9d into r37's clone and ran ``make eco``, then
``make signoff``, on a copy of r37's build folder, at 8 threads, with other
runs on the machine. The ECO stage reran because its output is now named
``12_eco``; its database, DEF and netlist equal r37's ``final.*`` byte for
byte. Every stage before it was kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - ECO
     - 2,782
     - equal to r37's
   * - threshold-voltage swap
     - 2,784
     - batches to RVT 371 s, SLVT to LVT 18 s, three single passes 2,274 s (4,273, 29 and 0 swaps)
   * - GDS, reports, clock pins
     - 542
     -
   * - views
     - 949
     -
   * - sign-off command
     -
     - every group passed but ``rebuilt`` (the committed views are release 1.2's) and ``electrical``

.. code-block:: text

   corner  setup before  setup after  hold before   hold after
   SS              22.0         20.0         24.1         30.3
   TT             198.4        157.2         12.3         17.2
   FF             259.2        235.4          6.2          8.9

   swaps by flavour: L to R 68,583, SL to R 3,740, SL to L 697
   swaps by kind: logic 60,712, registers 10,263, hold buffers 2,045
   kept: tree 1,941 (1,883 LVT, 58 SLVT); logic 3,796 LVT and 972 SLVT,
         registers 1,089 and hold buffers 8, all at their limits
   after: RVT 72,323, LVT 6,776, SLVT 1,030 (1.3% of the cells)
   mode func  setup at SS   20.0 ps
   mode shift setup at SS  115.6 ps

The sign-off's ``electrical`` group failed on three pins at SS in both modes:
``place4599/A`` at 351.9 ps and ``place4600/A`` at 350.5 ps against the
Liberty limit of 320 ps, both on the net that ``_105764_`` drives, and
``_105764_/Y`` itself. The swapped driver gives a slower edge, which no path
slack shows. Commit d8efddb checks the slew limits after every batch and
every single pass and takes back the swaps of the drivers of each pin over
its limit and of the cells before them. Its run on a routed block is run r46
(README).

The flow's own final report at SS, which uses the flow constraints with
``scan_en`` and ``scan_mode`` free, reads -5.4 ps on eight paths from those
two ports. The stage judged them at +20 ps or more, because it loads SS, TT
and FF in one session and the port budgets reference the register nearest
the mean clock arrival over all loaded corners, not at SS alone. Neither
sign-off mode times a path from those ports (case analysis holds them), and
the stage's own check of each mode at SS in a session of its own reads
+20.0 ps in ``func`` and +115.6 ps in ``shift``.

r43: power at TT
================

The specification judges power at SS. For reference, run r43 ran the
sign-off's power group alone at TT on r37's layout, in a scratch clone whose
limits file named ``corner = "TT"`` under ``[power]``, with an output folder of
its own (431 s). It read 44.69 mW on the same workload, 0.945 mW of it
leakage (0.773 mW the SRAMs'), against 43.73 and 2.237 mW at SS. Its activity
file equals r37's byte for byte.

Power at SS
===========

From r39's sign-off power group, by ``flow/power_kinds.tcl`` and
``scripts/power_breakdown.py``; estimates, since the SRAM views are typical
only.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2 (r37)
     - r39
   * - total on the workload
     - 43.728
     - 42.175
   * - leakage
     - 2.237
     - 1.222
   * - of it SRAMs
     - 0.773
     - 0.773
   * - of it clock network (kept flavour)
     - 0.162
     - 0.162
   * - of it registers
     - 0.278
     - 0.061
   * - of it hold buffers
     - 0.020
     - 0.003
   * - of it other combinational cells
     - 1.003
     - 0.223
   * - internal
     - 23.355
     - 22.862
   * - switching
     - 3.136
     - 3.091

Leakage fell by 1.015 mW (45%) and the total by 1.553 mW, so the total fell
by more than the leakage saved. The target of half of release 1.2's leakage
(1.118 mW) is missed by 0.104 mW. The SRAMs and the clock network, which keep
their leakage, hold 0.935 mW of it, which leaves 0.183 mW for the other
78,000 cells, against their 1.301 mW in release 1.2: an 86% cut, where r39
cut 78%. Off the tree, 4,905 LVT cells (3,808 logic, 1,089 registers, 8
hold buffers) and 972 SLVT logic cells kept their flavour, because a swap
would have taken their paths under the 20 ps margin; they leak 0.154 mW, and
the 72,323 RVT cells 0.133 mW. Even with every cell off the tree in RVT the
leakage would be about 1.09 mW.
