==============================
r05: first detailed route
==============================

Detailed routing started from the r04 global route although setup was not
met, because the first full pass is meant to show every class of problem
early. It did not converge.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50865.
   [INFO DRT-0199]   Number of violations = 25921.
   [INFO DRT-0199]   Number of violations = 24288.
   ...
   [INFO DRT-0199]   Number of violations = 20084.
   Viol/Layer          M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      7      0   1720      0    499      0      2
   EOL                  1      0      8      0     88      0      1      0
   Metal Spacing        1      0    899      0    612      0      3      0
   Rect Only            0      0   1032      0      0      0      0      0
   Short                2      0   1010    717   1788     96    168      0
   eolKeepOut           3      0   2398      0   8698      0    331      0

After about an hour the count stood near 19,800 and fell by about 1% an
iteration. Almost all markers are on M4, V4 and M5, the layers of the power
grid's M2-to-M5 via stacks and M5 straps (5.4 um pitch in the core, 2.7 um
over the SRAMs), while global route showed no overflow. The grid therefore
blocks the signal tracks more than the congestion estimate counts. The next
run widens the M5 strap pitch, drops the dense M5 straps over the SRAMs to
what the macro supply pins need, and judges the result by a short detailed
route of a window before a full run.

No routed database, GDS or sign-off run came from this pass.
