==============================================================
r13: ECO stage with design repair, trial on the r12 database
==============================================================

Two things ran side by side from commit 2986512, which gave the ECO stage
two rounds with a design repair (10% slew and capacitance margin), a setup
margin of 20 ps and a hold margin of 6 ps, and split clock leaves from 40 ps
of clock-pin slew at SS (was 50):

* the clean ``make signoff SIGNOFF_ARGS=--record`` of commit 2986512, in a
  fresh clone. It was stopped by hand in detailed route, 44 minutes in, once
  the trial below had shown the new ECO round to lose slack. It reached
  global route: 39 leaves split with 134 buffers (r12: 8 with 23), no
  overflow, SS setup +1.8 ps and FF hold +10.0 ps on the route estimate.
* a trial of the new ``flow/eco.tcl`` on r12's routed database
  (``11_route.odb`` and its extraction, copied into a scratch build folder),
  at 7 threads. Round 1 ran to the end; round 2 was stopped by hand during
  its reroute, since the stage was changed by then.

Round 1 of the trial, from its report (``eco_1.txt``):

.. code-block:: text

   before
   SS      setup       -18.6        -91.9       11      36142
   SS      hold         18.1          0.0        0      35063
   FF      setup       264.0          0.0        0      36142
   FF      hold          4.9          0.0        0      35063
   slew violations (SS/FF): 10

   after
   SS      setup       -21.0       -135.6       17      36142
   SS      hold         17.1          0.0        0      35063
   FF      setup       262.6          0.0        0      36142
   FF      hold          6.1          0.0        0      35063
   slew violations (SS/FF): 10

   cells added 33, resized 23, removed 0
   nets rerouted: 125; router markers left: 0; run time: 1996 s

Findings
========

* The r12 routed database already held 10 slew misses before its ECO. The
  r12 stage ran no design repair, and its reroute took them to 15. The r12
  record put them down to the reroute alone; that was incomplete.
* The design repair found 23 nets over the 288 ps target on the extracted
  wires and put 28 buffers on them. The timing repair then read +21.0 ps at
  SS, resizing 27 cells (23 of them threshold swaps). After the whole-block
  reroute and extraction, setup read -21.0 ps, worse than the input, and 10
  other nets were over the slew limit.
* The new worst path runs from ``u_mac_array.shift_q[12]`` to
  ``g_lane[24].result_q[2]`` through ``load_slew9274``, a BUFx24 that the
  design repair had put on a 72-load branch of the shift broadcast. The
  resizer estimates the nets that it creates without their routes, so its
  +21 ps did not hold.
* The slew misses after the reroute sit on wide high-fanout nets. One
  example is ``net4112``: 49 pins over 20 x 36 um, 156 um of wire, guides
  mostly on M2 and M3. Those are the resistive layers, and such nets read
  about a quarter over the global route's estimate.

Fixes taken into the next run (commits a937c5c and ffb0433, run r14):

* Global route repairs setup with a 30 ps margin, because r12 read 20 ps
  worse routed than there. Its second design repair uses a 40% slew margin,
  so that the quarter's error stays under the limit.
* An ECO round repairs only where its input has a miss (setup, hold, slew,
  capacitance or a router marker), and runs the design repair only on a
  slew or capacitance miss.
* An ECO round routes the changed nets first, among the untouched wires.
  It routes the whole block again only where markers are left.
