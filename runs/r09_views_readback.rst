====================================
r09: read-back of the hand-off views
====================================

The hand-off views were rebuilt by ``flow/views.tcl`` on the routed database
of run r08 (``final.odb``, ``final.gds`` and its SPEF, copied into a scratch
build folder) and read back by ``scripts/readback_views.py`` at SS and FF.
The r08 database has open timing misses (setup -32.3 ps at SS, hold -19.7 ps
at FF, see r08), so these views describe a block that is not signed off.
The constraints were those of the work tree, whose flow SDC gives
``scan_en`` and ``scan_mode`` a different input delay than r08 did. Both are
held by case analysis in every sign-off mode, so no view changes with it.

The views of r08 itself failed the read-back in two ways:

* Every arc of the timing model carried the ``BUFx4_ASAP7_75t_L`` driver of
  the clock port, because the model was written from the sign-off SDC. The
  insertion read 289.3 to 388.8 ps for ``core_clk`` at SS against 259.6 to
  360.5 ps at the register clock pins, and input setup and hold were off by
  up to 26 ps.
* The abstract obstructed M9 over the whole block, on top of the supply pins.

``flow/views.tcl`` now writes the model from a copy of the constraints
without ``set_driving_cell``, drops the M9 obstruction (M9 holds only the
supply straps), turns the model's plain ``VDD`` and ``VSS`` inputs into supply
pins with a voltage map, and writes the SDC of both modes, each from a
session of its own. A second mode in one session stopped the timer with a
segmentation fault in ``create_clock``.

.. code-block:: text

   r08 views, SS only:
   READBACK FAIL: 383 mismatches
     M9: obstructed, which covers the supply pins
     SS ahb_haddr[10]: routed -9.7, 43.1, model -28.2, 63.0 ps
   rebuilt views:
   core_clk  insertion at the registers 259.574 to 360.532 ps (view 259.6 to 360.5), pin capacitance 18.6740 fF (view 18.6740)
   ahb_hrdata             fab_clk    32         188.2    187.9         131.5    136.5       4.25  MISMATCH

Every input now agrees exactly, as do the insertion and the clock pin
capacitance. The outputs do not. The model's late clock to output is up to
4.25 ps short, because its table counts only the load outside the block and
leaves out the block's own wire from the driver to the pin. Its early clock
to output is the late table too, so it reads up to 20.6 ps late. The
read-back holds every figure to 1 ps, so it fails on 71 output bits at SS
and FF together (``READBACK FAIL: 71 mismatches``, each a late clock to
output between 1 and 4.25 ps short), and the
integration notes give both differences as margins for the chip.

.. list-table::
   :header-rows: 1

   * - Figure (worst bit, ps)
     - SS database
     - SS view
     - FF database
     - FF view
   * - ``stub_*`` setup
     - -144.3
     - -144.3
     - -104.3
     - -104.3
   * - ``stub_*`` hold
     - 218.1
     - 218.1
     - 150.6
     - 150.6
   * - ``ahb_*`` input setup
     - 187.8
     - 187.8
     - 77.6
     - 77.6
   * - ``ahb_*`` input hold
     - 74.2
     - 74.2
     - 61.5
     - 61.5
   * - ``candidate*`` late clock to output
     - 666.4
     - 666.0
     - 386.4
     - 386.1
   * - ``candidate*_data`` early clock to output
     - 402.0
     - 422.6
     - 239.6
     - 248.9
   * - ``ahb_*`` late clock to output
     - 344.0
     - 343.7
     - 201.8
     - 201.5
   * - ``core_clk`` insertion
     - 259.6 to 360.5
     - 259.6 to 360.5
     - 166.2 to 234.3
     - 166.2 to 234.3
   * - ``fab_clk`` insertion
     - 111.1 to 138.4
     - 111.1 to 138.4
     - 71.7 to 101.2
     - 71.7 to 101.2

The abstract matched the GDS on all 396 signal pins (name, layer and box to
the nanometre), the 126 supply shapes on M9, the outline and the
obstructions. ``tests/cases/views_bad/damage.py`` moves ``stub_endcap_valid``
two pin pitches south in a copy of the abstract, and the read-back and
``scripts/pin_table.py`` both fail on it:

.. code-block:: text

   stub_endcap_valid      W    M4        M4           1     0        672
   READBACK FAIL: 41 mismatches
     stub_endcap_valid: LEF M4 (0, 56496, 200, 56520) on edge W, GDS M4 (0, 57168, 200, 57192), expected edge W on M4
   pin_table: 1 differences between the pin order files and bad.lef

Not checked: the TT view, the netlist and SPEF views beyond their copy, the
shift mode, which has no timing model of its own, and the abstract in a
chip-level router.
