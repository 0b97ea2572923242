spare-2: the base with spare cells, one delay cell at each scan input
=====================================================================

The flow of c14ef02 on the dev build at the pinned 8 flow threads, from run spare-1's placement and clock tree (their
inputs unchanged), again from global route. Each scan-in port buffer became ``HB4xp67_ASAP7_75t_R`` at global route.

A first start of this run, without the dont_touch that c14ef02 adds, was stopped in detailed route once its global-route
database was timed by hand (placement parasitics, fast corner): the repair had resized 12 of the 16 port buffers back
to BUFx2 (10) and HB1xp67 (2), and global route had ended at ``worst slack min -0.50``. With the delay cells held
dont_touch through both repairs:

.. code-block:: text

   Scan input delay cells: 16 port buffers are HB4xp67_ASAP7_75t_R after repair
   worst slack max -1.13
   worst slack min 8.38

Routed (0 violations, 624,890 um of wire, 21 min 53 s), the setup session swapped 5 cells (slow corner 12.9 to
15.8 ps against its 15 ps target), and the hold ECO made 62 swaps at the fast corner and left one miss:

.. code-block:: text

   before  fast     setup    231.3 ps, hold     -4.8 ps
   swaps: 62, taken back for setup: 0
   still missing hold: u_pixel_output/entry[234]$_DFF_P_/SI (fast, -0.6 ps)
   after   slow     setup     15.8 ps, hold     19.4 ps
   after   typical  setup    181.8 ps, hold     11.1 ps

Timed by hand on the finished database with its own extraction (6_final.spef, fast corner, the flow's SDC), the scan
inputs read from -5.1 to +142.3 ps; chain 13 at -5.1 ps and chain 15 at +3.7 ps are under the +6.1 ps floor:

.. code-block:: text

   174.3   input external delay (clk_core's mean arrival, at u_lane_3/u_line_buffer/c_last_group)
    45.1   scan_in_buffer_13/Y (HB4xp67_ASAP7_75t_R), slew 19.2 ps
   220.3   u_pixel_output/entry[234]$_DFF_P_/SI: data arrival time
   210.7   capture clock, through two clock delay buffers and the clock gate u_pixel_output/g_entry[7]...u_icg_clone_1
   225.4   + 8.0 uncertainty + 6.7 library hold time
    -5.1   slack (VIOLATED)

The head of chain 13 is clocked 36 ps after the mean arrival that the port delays count from, which one delay cell
does not cover. The flow now puts a second HB4xp67 after each port buffer (``scan_in_delay_N_*``, grt_post.tcl), and
the run went on from global route as run spare-3. This database was not signed off; a copy served a trial of the
kit-update ECO and the metal-only ECO ahead of spare-3.
