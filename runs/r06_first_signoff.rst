==================================
r06: first routed database and sign-off run
==================================

A shortened detailed route (three iterations, stopped with 20,593 markers) was
filled, streamed to GDS and given to a whole ``signoff run`` in both modes at
SS, TT and FF. The verdict was SIGNOFF FAIL. It is the first full pass, run to
find every class of problem, and its database does not come from
``make signoff`` on a clean checkout.

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
   * - setup
     - -100.8 ps at SS, 62 endpoints, lane 25's multiplier split across the south weight macro
   * - hold
     - -2.1 ps at FF, at ``u_template0`` write-data pins
   * - clock slew at TT
     - 80 ps against 60, 27 clock pins over; each clock gate drives a long wire to its first buffer
   * - clock skew and latency
     - 82.7 ps skew, 323 ps mean latency
   * - port skew
     - 50.4 ps against 49.9
   * - electrical
     - 214 pins over the slew limit, worst 446 ps on the ``scan_en`` distribution
   * - routing
     - 18,755 router markers, nearly all at the SRAM pin edges on M4 and M5
   * - DRC, LVS
     - failing; LVS 58 shorts and 1 open (a hold buffer into ``wd_in[69]`` of the weight macros)
   * - IR drop
     - 1.87% against 3%
   * - power
     - 42.7 mW on the workload
   * - utilization
     - 61.3%, 79,825 placed cells
   * - passing
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, crossings, macros, grid, power, ir, corners, sdc, constrained, exceptions, goals
   * - also failing
     - rtl (36 sorter registers differ from the RTL read), structure, placement, parasitics, and record (no runs/signoff.csv)

The SRAM pins sit on every M4 track of one macro edge, and the south macros
lie 0.018 um off the M4 track grid (DRT-0418), so the router cannot fan out
their wires through the 2 um halo. The next floorplan snaps the macros to the
M4 grid and keeps a cell-free channel in front of the pins. The rtl and
structure failures are not explained yet. These misses are not in
``signoff/pending`` yet, because the run did not come from ``make signoff``.
