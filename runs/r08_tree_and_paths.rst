=============================================
r08: clock tree and worst paths
=============================================

The routed database of r08 (``final.odb``) was read by ``flow/analysis.tcl``
once for each corner, in the ``func`` mode (``constraints/func.sdc``, clocks
propagated) with that corner's extraction written by the flow's final report
(``final_SS.spef``, ``final_TT.spef``, ``final_FF.spef``, all from
``rcx_patterns.rules``). Every figure below names its corner, and the SPEF is
always the one of that corner. The script reproduces sign-off's worst slacks:
-32.3 ps setup at SS, -19.7 ps hold at FF and -7.7 ps at TT, and 61.8 ps of
clock-pin slew at TT. The SRAM figures rest on the typical fakeram views and
are estimates.

.. code-block:: text

   ANALYSIS_CORNER=SS FLOW_BUILD_DIR=build/flow FLOW_THREADS=2 \
       openroad -no_init -exit -threads 2 flow/analysis.tcl

A run takes about one minute a corner on two threads. It stops with
``FLOW-ERROR`` on an unknown corner, a missing SPEF, a path through a port,
a clock pin off the walked trees or a net without a routed length.

Setup at SS
===========

Six register endpoints fail, not all in the gather. Five are
``u_edge_gather.message_pair_q`` bits launched by ``source0_q[1]``, and the
sixth is a lane product register (-5.3 ps), which sign-off's report does not
show because it lists five paths a group.

.. code-block:: text

   endpoint                                               slack  launch  capture  capture-launch  tree skew                    common pin  crpr  launch own  capture own  derate cost
   u_edge_gather.message_pair_q[19]$_DFF_P_/D             -32.3   348.9    306.1           -42.8        4.5  clkbuf_2_1_0_core_clk_regs/Y  33.6        86.4         77.2         13.7
   u_edge_gather.message_pair_q[17]$_DFF_P_/D             -29.3   348.9    301.9           -47.0        0.1  clkbuf_2_1_0_core_clk_regs/Y  33.6        86.4         73.0         13.5
   u_edge_gather.message_pair_q[16]$_DFF_P_/D             -28.5   348.9    302.1           -46.8        0.3  clkbuf_2_1_0_core_clk_regs/Y  33.6        86.4         73.2         13.5
   u_edge_gather.message_pair_q[18]$_DFF_P_/D             -24.1   348.9    306.0           -42.9        4.4  clkbuf_2_1_0_core_clk_regs/Y  33.6        86.4         77.1         13.7
   u_edge_gather.message_pair_q[9]$_DFF_P_/D               -6.4   348.9    303.4           -45.5        1.7  clkbuf_2_1_0_core_clk_regs/Y  33.6        86.4         74.5         13.6
   u_mac_array.g_lane[22].u_lane.product_q[15]$_DFF_P_/D   -5.3   336.5    303.5           -32.9       14.6  clkbuf_2_2_0_core_clk_regs/Y  33.0        81.1         81.1         14.6

   endpoint                                               startpoint                                             stages   cell   wire  um travelled  um start to end  bounding box (um)
   u_edge_gather.message_pair_q[19]$_DFF_P_/D             u_edge_gather.source0_q[1]$_SDFF_PP0_/QN                   17  854.8  113.9         189.6             32.2  31.4 59.3 to 89.8 106.8
   u_edge_gather.message_pair_q[9]$_DFF_P_/D              u_edge_gather.source0_q[1]$_SDFF_PP0_/QN                   16  782.6  157.2         160.1             29.4  36.0 50.9 to 82.4 97.9
   u_mac_array.g_lane[22].u_lane.product_q[15]$_DFF_P_/D  u_mac_array.g_lane[22].u_lane.weight_q[0]$_DFF_P_/QN      22  819.8  125.0         279.8             30.1  133.9 14.2 to 221.1 25.2

The clock is not what fails these paths. Launch (late) and capture (early)
share the tree down to ``clkbuf_2_1_0_core_clk_regs``, and below it the
capture register sits 4.5 ps later than the launch register, midway between
early and late, so the tree itself helps. The 5% derates on the unshared 86
and 77 ps cost 13.7 ps. The clock term is therefore -9.2 ps (-42.8 + 33.6)
against a miss of 32.3 ps.

The data part is 968.6 ps from the launch clock pin, 854.8 ps in cells and
113.9 ps in wires. ``source0_q[1]`` is the gather's source select, and it
reaches the crossbar multiplexers through a chain of four buffers, each with
a fanout of 32 to 35:

.. code-block:: text

   instance                                              master  fanout   cell  wire  um to next  arrival
   u_edge_gather.source0_q\[1\]$_SDFF_PP0_   SDFHx1_ASAP7_75t_L       3  104.8   7.5        30.5    461.2
   place6628                                 BUFx6f_ASAP7_75t_L      32   47.6   3.0         8.4    511.8
   place6623                                  BUFx3_ASAP7_75t_L      33   58.0  15.3        12.5    585.1
   place6622                                  BUFx3_ASAP7_75t_L      32   72.2   5.3         4.2    662.6
   place6621                                  BUFx5_ASAP7_75t_L      35   61.3  70.9        53.7    794.8
   _073147_                                 OA211x2_ASAP7_75t_L       1  101.8   0.1         0.7    896.6
   _073148_                                   OR3x1_ASAP7_75t_L       1   37.2   0.1         2.0    933.9
   _073154_                                  AND3x1_ASAP7_75t_L       1   34.5   1.6        12.1    970.0
   _073155_                                  NOR2x1_ASAP7_75t_L       2   74.5   7.9        46.2   1052.5
   ...
   _095714_                                  MAJx2_ASAP7_75t_SL       1   21.6   0.1         1.7   1317.5

The select arrives at the first multiplexer 547.7 ps after the launch edge,
more than half the period, and the last buffer's 53.7 um wire (70.9 ps) also
slows the multiplexer behind it to 101.8 ps. The path covers 189.6 um to join
two registers 32.2 um apart. The register groups show why:

.. code-block:: text

   group           cells  x min  y min  x max  y max  x mean  y mean
   u_node_file      3931   61.8    1.2  114.1  113.5    90.9    58.3
   u_edge_gather     690    6.3    1.5   68.6  100.8    31.7    60.1

``source0_q[1]`` is placed at (37.0, 70.6) um and ``message_pair_q[19]`` at
(31.9, 96.8) um, both among the gather registers, which are placed about
59 um west of the node file's mean. The multiplexers sit in the node file's
bit columns (the path reaches x = 89.8 um), so the select crosses to the
columns and the message comes back. A select register for each column, as
the plan intended, or gather registers held at the node file's west edge
would remove the buffer chain and most of the wire.

Hold at FF and TT
=================

The three failing hold endpoints at FF, and the two at TT, are inputs of the
stub buffer macros and of ``u_template0``.

.. code-block:: text

   FF, final_FF.spef
   endpoint                                         slack  launch  capture  capture-launch  tree skew                    common pin  crpr  launch own  capture own  derate cost
   u_node_builder.u_stub_barrel.u_macro/wd_in[31]   -19.7   188.3    230.9            42.6       14.2  clkbuf_4_5_0_core_clk_regs/Y  22.0        33.9         54.5          6.4
   u_node_builder.u_stub_barrel.u_macro/addr_in[6]  -17.7   189.6    230.9            41.4       12.9  clkbuf_4_5_0_core_clk_regs/Y  22.0        35.2         54.5          6.4
   u_edge_finder.u_template0.u_macro/wd_in[52]       -6.1   183.9    228.6            44.7       16.6                      core_clk   0.0       183.9        228.6         28.1

   TT, final_TT.spef
   u_node_builder.u_stub_barrel.u_macro/wd_in[31]    -7.7   230.5    286.2            55.7       20.0  clkbuf_4_5_0_core_clk_regs/Y  28.1        39.1         66.7          7.7
   u_node_builder.u_stub_barrel.u_macro/addr_in[6]   -2.5   232.4    286.2            53.8       18.1  clkbuf_4_5_0_core_clk_regs/Y  28.1        41.0         66.7          7.7

The macro clock pin arrives 42.6 ps (FF) after its launching register, late
against early. Of that, 22.0 ps is the early to late spread at the common
buffer and comes back as CRPR, 14.2 ps is real tree skew and 6.4 ps is the
derates below the common buffer. The data path has three cells and 2.1 ps of
wire (56.8 ps of cells at FF) against a 50 ps hold time, and no hold buffer.

.. code-block:: text

   FF, below clkbuf_4_5_0_core_clk_regs/Y
   branch   pin                                                               master              x um   y um  slew  early   late
   launch   clkbuf_leaf_65_core_clk_regs/A                                    BUFx8_ASAP7_75t_L   15.5  103.0  41.8  165.3  189.6
   launch   clkbuf_leaf_65_core_clk_regs/Y                                    BUFx8_ASAP7_75t_L   15.9  103.0  15.1  186.9  214.6
   launch   u_node_builder.g_stream\[0\].buffer_write_data_q\[31\]$_DFF_P_/CLK  SDFHx1_ASAP7_75t_L  18.6  102.5  15.7  188.3  216.4
   capture  sram_clock_buffer_2/A                                             BUFx4_ASAP7_75t_L   13.1  113.3  42.0  165.3  189.7
   capture  sram_clock_buffer_2/Y                                             BUFx4_ASAP7_75t_L   13.3  113.3  42.9  199.8  228.2
   capture  u_node_builder.u_stub_barrel.u_macro/clk                          fakeram7_256x32     10.5  113.1  32.6  202.2  230.9

Both branches start from the same net at the same time (165.3 ps early).
``sram_clock_buffer_2`` is driven from ``clkbuf_4_5_0_core_clk_regs`` at
(35.8, 77.9) um, 58.1 um away over a net of 105.7 um with 13 loads, and is
placed beside the macro at (13.1, 113.3) um, as the clock tree stage places
it. The difference lies in the last stage. The registers' leaf buffer is a
BUFx8 with 16 flip-flops (21.6 ps early), while the SRAM's own buffer is a
BUFx4 that drives the fakeram clock pin of 25 fF (34.5 ps early, 38.5 ps
late). The same holds for every SRAM clock buffer:

.. code-block:: text

   FF, final_FF.spef; arrivals early/late in ps
   buffer               driver                       um apart  input um  slew in  driver out   buffer in    buffer out   macro clk
   sram_clock_buffer_0  clkbuf_4_5_0_core_clk_regs       47.0     105.7     37.9  154.4/176.4  164.0/188.0  196.1/224.0  200.2/228.6
   sram_clock_buffer_1  clkbuf_4_2_0_core_clk_regs       37.1     112.8     38.3  158.8/181.9  166.8/191.6  199.4/228.3  202.9/232.2
   sram_clock_buffer_2  clkbuf_4_5_0_core_clk_regs       58.1     105.7     42.0  154.4/176.4  165.3/189.7  199.8/228.2  202.2/230.9
   sram_clock_buffer_3  clkbuf_4_1_0_core_clk_regs       26.9     113.8     61.3  157.5/180.2  173.6/200.0  208.7/239.5  212.1/243.2
   sram_clock_buffer_4  clkbuf_4_15_0_core_clk_regs      22.5      82.7     35.6  154.2/176.7  162.0/186.6  191.1/219.5  199.5/228.9
   sram_clock_buffer_5  clkbuf_4_11_0_core_clk_regs      39.7     122.6     80.6  153.9/176.9  175.8/202.5  212.9/244.0  217.1/248.5

A BUFx8 in place of each BUFx4 would take about 13 ps off the SRAM clock
pins, which is close to the 14.2 ps of tree skew on the worst path. The
``u_template0`` path's launch register is clocked down the port's other
branch, so the two clock paths share only the port and no CRPR is returned
there.

Hold buffers
============

Each buffer named ``hold*`` is followed through further buffers and inverters
to the pins its chain ends on. The CTS stage's repair numbered its buffers
from hold7424 to hold11008 and the repair after global route from hold11313
on. The logs agree (``Inserted 3585 hold buffers`` in ``cts.log`` and
``Inserted 304 hold buffers`` in ``grt.log``). Every one is a BUFx2.

.. code-block:: text

   numbers          scan  sram  functional  mixed  total
   below hold11313   218  2094        1093    180   3585
   from hold11313     55    33         167     49    304
   all               273  2127        1260    229   3889

The SRAM inputs take 2,127 buffers, about 2.8 for each of the 760 inputs,
against the plan's allowance of five. A chain counted as mixed drives pins of
more than one class.

Clock tree
==========

Register insertion is taken midway between early and late, as the port
budgets take it (SRAM pins are not in these rows):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``core_clk``, SS
     - 11,257
     - 296.0
     - 340.5
     - 380.2
     - 84.2
   * - ``core_clk``, FF
     - 11,257
     - 180.3
     - 206.0
     - 241.2
     - 61.0
   * - ``fab_clk``, SS
     - 95
     - 139.2
     - 143.1
     - 158.0
     - 18.7
   * - ``fab_clk``, FF
     - 95
     - 82.8
     - 91.0
     - 107.2
     - 24.4

Sinks of ``core_clk`` lie 7 to 12 cells below the port (362, 256, 4,572,
2,254, 313 and 3,506 sinks at 7 to 12 levels), those of ``fab_clk`` 4 or 5.
The ``core_clk`` tree holds 580 BUFx12f (``clkbuf``), 46 BUFx12f delay
buffers ahead of the register tree, one BUFx12f root, 488 BUFx8 leaves, 66
BUFx4 balance buffers, 6 BUFx4 SRAM clock buffers and 100 clock gates, plus
261 dummy loads. ``fab_clk`` has 18 BUFx12f, one gate and 10 dummy loads.

The 100 gated branches of ``core_clk`` against the free mean:

.. code-block:: text

   SS: core_clk 100 gated branches, free mean 327.1 ps, 41 within 10 ps, 61 within 20 ps, 94 within 40 ps
   FF: core_clk 100 gated branches, free mean 198.4 ps, 52 within 10 ps, 89 within 20 ps, 101 within 40 ps
   SS earliest  u_edge_finder.g_row\[3\].u_gate.u_icg         16  308.4  -18.8
   SS latest    u_node_builder.g_node\[9\].u_gate.u_icg        35  374.8  +47.7

The gates are late rather than early: at SS the latest branch is 47.7 ps
after the free mean, more than the 38.9 ps that the clock tree stage reported
after balancing on placement estimates.

The ten register clock pins with the highest slew at TT are the ten that fail
sign-off's 60 ps limit. They sit on two nets below the gate of
``u_sequencer.event_clock``:

.. code-block:: text

   pin                                              slew  net                                   driver                                master               fanout  wire um  driver to pin um
   u_sequencer.result_slot_endcap\[3\]$_DFF_P_/CLK  61.8  clknet_3_0_0_u_sequencer.event_clock  clkbuf_3_0_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L      15     66.7              53.8
   u_sequencer.result_slot_endcap\[1\]$_DFF_P_/CLK  61.7  clknet_3_0_0_u_sequencer.event_clock  clkbuf_3_0_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L      15     66.7              51.2
   u_sequencer.result_slot_barrel\[4\]$_DFF_P_/CLK  61.5  clknet_3_2_0_u_sequencer.event_clock  clkbuf_3_2_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L       8    146.3              87.5
   u_sequencer.result_slot_endcap\[0\]$_DFF_P_/CLK  61.5  clknet_3_0_0_u_sequencer.event_clock  clkbuf_3_0_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L      15     66.7              50.3
   u_sequencer.result_slot_barrel\[2\]$_DFF_P_/CLK  61.5  clknet_3_2_0_u_sequencer.event_clock  clkbuf_3_2_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L       8    146.3              86.9
   u_sequencer.result_slot_barrel\[3\]$_DFF_P_/CLK  61.4  clknet_3_2_0_u_sequencer.event_clock  clkbuf_3_2_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L       8    146.3              84.4
   u_sequencer.result_slot_endcap\[2\]$_DFF_P_/CLK  61.2  clknet_3_0_0_u_sequencer.event_clock  clkbuf_3_0_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L      15     66.7              52.6
   u_sequencer.result_slot_barrel\[1\]$_DFF_P_/CLK  61.2  clknet_3_2_0_u_sequencer.event_clock  clkbuf_3_2_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L       8    146.3              84.6
   u_sequencer.result_slot_barrel\[0\]$_DFF_P_/CLK  60.8  clknet_3_2_0_u_sequencer.event_clock  clkbuf_3_2_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L       8    146.3              84.2
   u_sequencer.result_slot_endcap\[4\]$_DFF_P_/CLK  60.7  clknet_3_0_0_u_sequencer.event_clock  clkbuf_3_0_0_u_sequencer.event_clock  BUFx12f_ASAP7_75t_L      15     66.7              50.4

These are the slot registers of the sequencer's result, placed 50 to 88 um
from their drivers on nets of 67 and 146 um. The worst pin of the whole tree
is a leaf input, ``clkbuf_leaf_13_u_sorter.result_clk/A`` (153.9 ps at TT),
on a 265.9 um net with 12 loads below the sorter's result gate. It is not a
register clock pin, so sign-off does not judge it.

What the skew costs
===================

For each of the worst 1000 register endpoints, capture less launch insertion
is taken as the timer sees it (late against early) and split into the tree's
own skew, midway between early and late at both pins, and the part that the
derates add. Sums in ps:

.. code-block:: text

   corner  check  endpoints  capture-launch  of it tree skew  of it derates  crpr back  failing  failing slack  failing at zero tree skew  failing slack at zero tree skew
   SS      setup       1000        -43014.3           6201.4       -49215.7    17879.8        6         -125.7                          6                           -151.3
   FF      hold        1000         32900.3           4096.5        28803.8    16585.1        3          -43.5                          2                            -10.2
   TT      hold        1000         38184.0           1620.9        36563.1    25860.8        2          -10.2                          0                              0.0

On the worst setup paths the tree skew is a gain of 6.2 ps a path on
average, and the derates cost 31.3 ps a path after CRPR. With no tree skew
the six setup misses would grow from 125.7 to 151.3 ps in all. For hold the
tree costs 4.1 ps a path at FF, and without it two of the three FF misses
(10.2 ps in all) and none at TT would remain, which points back at the SRAM
clock buffers.

Not checked
===========

Only the ``func`` mode was read, and only with the flow's SPEF files. The
constraints were read as they stand after r08, where the scan controls' input
delay has changed. ``func`` holds both controls by case analysis, so no path
in this record depends on it.
Sign-off extracts again with its own via resistances, and its slacks match
these at the worst endpoints, but no figure here was taken from its SPEF.
The hold buffer classes follow chains through buffers and inverters only, so
a chain that ends on a gate in front of an SRAM pin counts as functional.
The gain from a BUFx8 SRAM clock buffer is read off the leaf buffer's delay
and was not tried on the database.
