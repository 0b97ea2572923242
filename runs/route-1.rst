route-1: first pass with the new clock tree
===========================================

``make finish`` at 8 threads from the placed database of place-4 (RTL 6d6eb18), with the clock tree of 7e0a0ed
(runs/cts-1.rst). The clock tree stage ran in ``build/compositor``; global routing and the later stages ran in a copy
of it, after two global-route attempts with larger hold margins were stopped.

Clock tree stage
----------------

.. code-block:: text

   Clock gates: 88 gates split into 1008 more clones of at most 16 registers each
   Clock trunk: 2 stages over 215.8 um to the H-tree root at (163.73, 58.45)
   Clock trunk: clk_noc root at (163.74, 163.16) with 385 sinks
   Clock trunk: 20 split, 160 branch and 250 leaf buffers below 5 taps
   Branch balance, round 1, clk_core: 1005 branches, means from 290.1 to 357.3 ps, target 357.3 ps, step 30.0 ps
   Branch balance, round 4, clk_core: 1005 branches, means from 329.1 to 360.8 ps, target 357.3 ps, step 29.0 ps
   [INFO RSZ-0046] Found 5293 endpoints with hold violations.
   worst slack max -0.19
   worst slack min 3.53

``make clock-tree-check`` on ``4_cts.odb`` with placement parasitics (clock wires at the M5 resistance):

.. code-block:: text

   sinks                                     count    min ps   mean ps    max ps
   flip-flops                                10418     329.2     344.2     363.7
   SRAM clock pins                              12     307.5     337.1     365.1
   clock gates (apart)                         762     290.4     310.6     338.5

   insertion delay 365.1 ps at u_lane_3/u_line_buffer/u_sram_p0/u_macro/clk (limit 350 ps)
   skew 57.7 ps from u_lane_1/u_line_buffer/u_sram_p0/u_macro/clk to u_lane_3/u_line_buffer/u_sram_p0/u_macro/clk (limit 80 ps)
   flip-flop spread 34.6 ps

Against backend-1 (646.5 ps and 239.3 ps routed, 578 ps balanced at the tree stage) the insertion delay fell by about
210 ps at the same stage. It still misses the limit by 15 ps before routing. The latest sink is an SRAM clock pin:
four of the twelve SRAM pins arrive after their own input registers instead of 40 ps ahead, because near those SRAMs
only points at about 300 ps are in reach and the SRAM's own buffer adds 54 ps (review table, row 19).

After the tree the database holds 86,646 logic cells, 22.10% of them SLVT (``make vt-share`` on ``4_cts.odb``), at
56.38% utilization. The scan shift simulation passes on its netlist:

.. code-block:: text

   SCAN-SHIFT PASS: 16 chains, lengths 801 802 801 802 808 801 801 808 802 801 808 801 802 801 802 801, 1617 shift cycles per chain in 3 runs, 324 s

Global route
------------

Global routing itself has no overflow (M2 31.9%, M6 20.9%, the rest lower). The design repair after it fixed 193
slew and 8 capacitance violations, most of them on the enable nets that the cloned clock gates share (review table,
row 21). Setup repair started from -13.7 ps (89 endpoints) and the first attempt ended at +0.07 ps.

Hold repair at global route was first given 35 ps of margin, from backend-1's routed shift. It found 12,196 endpoints
under the margin, mostly scan inputs, and inserted about one buffer a step at 60 steps a minute, so it was stopped at
step 1,070 (771 buffers). With 20 ps it found 7,346 and was stopped at step 1,830 (1,524 buffers). The worst endpoint
stayed at -6.76 ps throughout (``u_axi_read_port/u_return_fifo/g_entry[3].stored[57]$_DFF_P_/SI``). The run went on
with 10 ps, the margin used after the tree. Restitching the chains after the tree by clock branch (review table, row
22) is the fix for the scan-input hold buffers.

Detailed routing
----------------

The router converged to no violation in 4,414 s at 8 threads, with its pin access taking 12 minutes of it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22597.
   [INFO DRT-0199]   Number of violations = 2292.
   [INFO DRT-0199]   Number of violations = 1126.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

Routed database
---------------

``make clock-tree-check`` on ``6_final.odb`` with its extracted SPEF, slow corner:

.. code-block:: text

   sinks                                     count    min ps   mean ps    max ps
   flip-flops                                10418     261.2     284.2     326.2
   SRAM clock pins                              12     248.8     275.3     297.7
   clock gates (apart)                         762     224.5     250.8     277.7

   insertion delay 326.2 ps at u_write_west/out_data\[73\]$_DFF_P_/CLK (limit 350 ps)
   skew 77.3 ps from u_lane_1/u_line_buffer/u_sram_p0/u_macro/clk to u_write_west/out_data\[73\]$_DFF_P_/CLK (limit 80 ps)
   CLOCK-TREE PASS: insertion delay 326.2 ps, skew 77.3 ps over 10418 flip-flops and 12 SRAM clock pins

The routed tree is 39 ps faster than the placement estimate (clock wires on M6 and M7 with the trunk's wide M6 are
below the M5 resistance of the estimate), and the flip-flops spread 64.9 ps against 34.6 ps estimated. The latest
register is a write-branch register near the west end of the SRAM row.

``make routed-timing`` (the flow's constraints, one corner a session, extracted parasitics):

.. code-block:: text

   corner  group       setup ps  setup TNS ps   hold ps  hold TNS ps
   slow    clk_core         3.2           0.0      23.0          0.0
   slow    clk_noc        218.2           0.0      20.8          0.0
   fast    clk_core       224.5           0.0      -0.2         -0.2
   fast    clk_noc        409.4           0.0      -2.2         -2.2

After routing the database holds 87,623 logic cells, 22.00% SLVT, at 56.61% utilization. The sign-off run was not
made on this database in this pass, so its timing by mode, IR drop, power, DRC and LVS are still to come.
