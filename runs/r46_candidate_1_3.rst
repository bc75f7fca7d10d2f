=======================================================
r46: main's candidate for release 1.3, without the rule
=======================================================

Run r46 built main's flow with the double-spacing rule taken off the upper
tree nets, from an empty build folder in a clone of its own: commit d8efddb
with ``flow/cts.tcl`` cut as in commit 96b1efe (which keeps a comment in the
rule's place), at 8 threads. It ran ``make clock_pins``, then ``make
signoff``, with other runs on the machine for most of its time. A first pass
of its swap stage ran the draft of commit 5e76a9d and was stopped, to run
again with the slew check of d8efddb; the stages before it were kept. It is
not a release run: the release run builds the committed candidate again from
a clean checkout in one ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Release 1.2 (r37)
     - Result
   * - synthesis to stitching
     - 1,082
     - 1,163
     - stitched database as in release 1.2
   * - clock tree and repair
     - 345
     - 370
     -
   * - global route and repair
     - 627
     - 1,452
     - global routing itself 43 s (r37: 141 s), usage 29.6% (31.4%)
   * - detailed route
     - 1,552
     - 9,408
     - markers 33,315, 6,424, 4,932, 183, 3, 2, 2, then 0; 1,339 s in the router
   * - ECO
     - 2,442
     - 3,349
     - 33 cells added, 2 resized, 74 nets rerouted in two attempts (1,318 s), 0 other nets changed; round 2 rerouted 2 nets
   * - threshold-voltage swap
     - 3,293
     -
     - 72,176 cells to RVT, 713 SLVT to LVT; setup at SS 20.0 ps in ``func``, 92.6 ps in ``shift``
   * - GDS, reports, congestion, clock pins
     - 710
     - 950
     -

The route stages take 2,179 s against r37's 10,860 s. With the swap stage
added, the stages up to the clock pins took 10,051 s.

The tree without the rule
=========================

.. code-block:: text

   kind              pins      SS      TT      FF   (r37: SS / TT / FF)
   buffer            1663    85.9    82.5    84.8   (94.6 / 93.0 / 95.7)
   clock_gate         101    33.3    28.8    28.5
   sram_clock_pin       6    31.3    24.1    20.6
   register         11352    62.3    52.0    47.8   (TT: 50.2)
   dummy_load         177    35.7    31.9    31.0
   the same in shift; every pin inside 100 ps in both modes at every corner

The sign-off's clocks group, run alone on r46's layout with its own output
folder, passed: register clock pins 52.0 ps at TT (limit 60, target 57), port
skew 37.9 ps at SS (limit 49.9 ps; r37: 31.1 ps), skew 89.9 ps. Eighteen
buffer inputs are over the tree's 80 ps target at SS, against eight in r37,
all between 80.2 and 85.9 ps. The mean ``core_clk`` insertion at SS is 343.2
ps (r37: 330.0 ps). The block holds 2,027 hold buffers (r37: 2,053).

Every figure of the tree that the job asked to keep holds without the rule:
every tree pin within 100 ps, register clock pins within 57 ps at TT, port
skew within 49.9 ps. So main drops the rule (commit 96b1efe).

Timing and swap
===============

.. code-block:: text

   corner  setup before  setup after  hold before   hold after   (flow constraints, stage's session)
   SS              21.8         20.0         26.9         31.1
   TT             153.2        136.7         14.3         17.3
   FF             213.9        204.1          6.1          8.9

   swaps by flavour: L to R 68,455, SL to R 3,721, SL to L 713
   swaps by kind: logic 60,626, registers 10,246, hold buffers 2,017
   after: RVT 72,176, LVT 6,608, SLVT 966
   no pin over its slew limit after any batch or pass

Hold at FF after the ECO was 6.1 ps, 0.1 ps under release 1.2's; the swap
raised it to 8.9 ps.

Sign-off
========

``make signoff`` went on from the clock pins: views in 1,155 s, then the
sign-off command. Every group passed but ``rebuilt``, because the clone's
committed views were still release 1.2's (r46's views are now committed on
main), and ``record``, which compares power and wire length with release
1.2's recorded figures (42.202 against 43.728 mW, 655,126 against 672,808
um). ``electrical`` passed: no pin over its slew limit. All ten own checks
passed: ``check_vt_swap`` (344,184 instances compared, 72,889 masters changed
between flavours, no other difference),
the read-back of r46's views (``check_views``, every figure within its
bounds at SS, TT and FF), ``check_clock_transition``, ``check_eco`` and
``check_floorplan`` with RVT scan flip-flops among them; SLVT is 1.21% of the
standard cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - r46
     - Release 1.2 (r37)
   * - setup, ``func``, SS / TT / FF
     - +20.0 / +158.0 / +225.8 ps
     - +22.0 / +221.2 / +280.5 ps
   * - setup, ``shift``, SS
     - +92.6 ps
     - +217.9 ps
   * - hold, SS / TT / FF, both modes
     - +31.1 / +17.3 / +8.9 ps
     - +24.1 / +12.3 / +6.2 ps
   * - power on the workload at SS
     - 42.202 mW
     - 43.728 mW
   * - leakage at SS
     - 1.213 mW
     - 2.237 mW
   * - clock network power
     - 4.136 mW
     - 4.084 mW
   * - register, hold-buffer and other logic leakage
     - 0.062, 0.003 and 0.214 mW
     - 0.278, 0.020 and 1.003 mW
   * - leakage by flavour, standard cells
     - RVT 0.132, LVT 0.228, SLVT 0.079 mW
     - LVT 1.098, SLVT 0.365 mW
   * - static IR drop
     - 1.87%
     - 1.87%
   * - cells routed, utilization
     - 79,762, 62.2%
     - 80,141, 62.4%
   * - wire length
     - 655,126 um
     - 672,808 um

Leakage fell by 1.024 mW (46%) and the total by 1.526 mW. The target of half
of release 1.2's leakage (1.118 mW) is missed by 0.095 mW, for the reason that
run r39's record gives.

The routed picture and the map of the register clock pins' slew at TT of
r46 are ``runs/r46_routed.png`` and ``runs/r46_clock_slew_TT.png``, drawn by
the flow's GDS and clock-pin stages. Run r45, the slew-checked stage on r37's
build, was stopped in its swap stage once r46's tree was read, and left no
figure.

