spare-1: the base with spare cells, first build
================================================

The flow of cbebbcf on the dev build at the pinned 8 flow threads, from the unchanged synthesis and
floorplan of release 1.1 (the same RTL, outline, pins and macros). The new steps are the spare groups before global
placement (flow/scripts/spare_cells.tcl), the spare flops' clocks at the chain stitch (spare_clock.tcl), and a setup
session ahead of the hold ECO on the routed database.

Placement
---------

.. code-block:: text

   Spare cells: 129 groups of 18 cells on a 17 x 9 grid at 19.008 x 18.000 um, 2322 spare cells
   Spare clocks: 129 spare flops, 109 on clk_core, 20 on clk_noc
   groups 129, spare cells 2322 (1935 gates, 129 flops, 258 ties) of 81302 placed cells (2.86%), 238.9 um2 of
     11646.4 um2 cell area (2.05%)
   readiness: 237 windows of 40 x 40 um in the logic area (rows over 50%, 10 um steps); fewest spare gates 30 at
     (2, 92) um, fewest spare flops 2 at (2, 92) um; 231 of 237 windows hold at least 30 gates and 4 flops
   reach: every logic cell has a spare group centre within 13.0 um (farthest at (249.3, 20.1) um; aim 15 um)

The first placement left every spare's VDD and VSS open (flow CI: ``supply: UNCONNECTED spare_00_05_nand2_3/VDD``
and 4,600 more): the script marked the spares dont_touch before its ``global_connect``, which skips such cells
(``ODB-0383 ... is marked do not touch and will be skipped in global connections``). The mark now follows the
connection, and flow CI and the floorplan check pass on the placed database. The six windows under the aim lie at the
west and east margins beside the SRAM row, where a window holds two or three groups.

Logic checks with spares
------------------------

Before the full run, the sign-off's logic checks judged the first placed database
(``signoff run signoff/compositor.toml --only structure,equiv,rtl,gatesim,constrained``): structure, equiv, rtl and
gatesim passed (7, 6, 7 and 24 items), so the open spare outputs, the tied inputs and the spare flops in the chains
raise nothing. constrained could not run on a database without wires (``extraction found no routed net``) and is
judged in the full sign-off.

Routed hold at the scan inputs
------------------------------

Global route ended at -1.14 ps of setup and +7.91 ps of hold on its estimate. Routed, setup at the slow corner read
+17.4 ps, so the new setup session swapped nothing (target 15 ps). The hold ECO left two misses at the fast corner:

.. code-block:: text

   still missing hold: u_packet_decoder/shadow_blend[206]$_DFF_P_/SI (fast, -5.3 ps)
   still missing hold: u_axi_read_port/u_return_fifo/g_entry[2].stored[17]$_DFF_P_/SI (fast, -4.1 ps)

Both are chain heads, one BUFx2 from their scan_in pins. The first path, timed on the ECO's database:

.. code-block:: text

   175.9   input external delay (clock at the reference register, early)
    19.0   scan_in_buffer_12/Y (BUFx2_ASAP7_75t_R), 10.0 fF, slew 32.3 ps
    11.1   u_packet_decoder/shadow_blend[206]$_DFF_P_/SI, slew 46.8 ps
   206.7   data arrival time
   202.4   capture clock (late), + 8.0 uncertainty + 5.2 library hold time = 215.6
    -9.0   slack (VIOLATED)

The only cell on the path is the port buffer, which the ECO had already made RVT, so flavour swaps cannot mend it.
Global route had estimated this path above its 10 ps margin.

We first had the global-route repair take the scan inputs as changing 20 ps ahead of their reference clock (flow
only, the sign-off keeping the specification's 0 ps) and ran global route again. Its repair ended the same way
(``Inserted 6 hold buffers``, ``worst slack min 7.91``), and in its database chains 1, 8, 13 and 15 had a hold cell
after their port buffer while chains 4 and 12, the two that failed, still had none, so the estimate kept those paths
above 30 ps. We stopped that run in detailed route. The port buffers now become delay cells at global route
(``SCAN_IN_BUFFER_CELL = HB4xp67_ASAP7_75t_R``, grt_post.tcl), about 30 ps more at the fast corner on paths with over
300 ps of setup slack, and the run went on from global route as run spare-2.
