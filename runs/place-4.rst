place-4: own opacity register per channel, inside the goal
===========================================================

The flow of e8883a1 on the RTL of 6d6eb18, in which stages 3 and 4 of the seam blender sit in one ``seam_channel``
instance per colour channel, each with its own copy of the opacity factor. Everything else as in place-2, at 8
threads.

.. code-block:: text

   group            WNS ps       TNS ps  violators    hold ps
   clk_core          -14.1        -49.8          7       12.4
   clk_noc           337.1          0.0          0       12.4

   Worst setup endpoint of each unit with a path under 50 ps of slack
   u_lane_0                 -8.8  u_lane_0/u_upsampler/periphery[31]$_DFF_P_/D <- u_lane_0/u_line_buffer/d_select[1]$_DFF_P_/QN
   u_lane_1                 22.4  u_lane_1/u_seam_blender/g_channel[0].u_channel/blended[6]$_DFF_P_/D <- u_lane_1/u_seam_blender/g_channel[0].u_channel/seam_sum[3]$_DFF_P_/QN
   u_lane_2                 40.1  u_lane_2/u_seam_blender/g_channel[2].u_channel/seam_sum[12]$_DFF_P_/D <- u_lane_2/u_upsampler/periphery[16]$_DFF_P_/QN
   u_lane_3                 10.2  u_lane_3/u_upsampler/periphery[7]$_DFF_P_/D <- u_lane_3/u_line_buffer/d_select[1]$_DFF_P_/QN
   u_over_blender          -14.1  u_over_blender/g_stage[0].product[52]$_DFF_P_/D <- u_lane_0/u_seam_blender/g_channel[3].u_channel/blended[2]$_DFF_P_/QN

   Cells 78717, area 11314.9 um2, by threshold voltage: L 20658 (26.2%), R 39386 (50.0%), SL 18673 (23.7%)

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - place-2
     - place-3
     - place-4
   * - clk_core WNS, ps
     - -46.9
     - -88.8
     - -14.1
   * - clk_core TNS, ps
     - -613.0
     - -9,854.8
     - -49.8
   * - clk_core violating endpoints
     - 36
     - 261
     - 7
   * - cells at synthesis
     - 77,909
     - 81,956
     - 79,334
   * - placed cell area, um2
     - 11,197.5
     - 12,067.0
     - 11,314.9

The seam-blender stage that bound place-2 now has 22 ps or more in every lane. The worst endpoints are the
over-blender's first product, fed from lane 0 at the west end, and the upsampler's word select behind the line
buffer's capture register. Both are inside the step's goal of -45 ps and left to repair after the clock tree.

Other figures of this run: core 323.136 x 162.000 um (53.9% at the floorplan with the scan swap counted), die
327.456 x 166.320 um, 54.26% utilization after placement, SLVT 23.72% of 78,717 cells, 12,842 scan flops in 13
clk_core chains of 801 or 802 and 3 clk_noc chains of 808 (read again from the stitch report; an earlier version of
this record said 14 and 2), SRAM row with margins of 19.116 um, channels of 8.964 um
and a centre gap of 30.240 um. ``make check-floorplan`` passes. The picture in runs/pictures/compositor_place.png is
of this run.
