cts-4: SRAM clock pins fed from split-level points, judged at the tree stage and held back
==========================================================================================

At the tree stage of cts-2 the twelve SRAM clock pins lead their input registers by 5.2 to 33.9 ps (placement
parasitics, slow corner), against the 40 ps aimed at, because every feeding point within 60 um of an SRAM pin lies
low in the register tree. We tried feeding each SRAM buffer from a split or tap output above its input registers,
with delay buffers (BUFx2) beside the SRAM buffer where that point is too early, and failing the tree stage when a
lead falls outside 30 to 50 ps. The tree stage ran twice on signoff-3's placed database (4 threads).

With the tap groups of cts-3 in place, eight of the twelve leads fell inside the window (34.9 to 49.3 ps) and four
outside (53.1 to 56.4 ps), all with no delay buffer. With one tap a quadrant, every SRAM took a tap output, the
earliest point there is, and the leads were still only 20.9 to 41.0 ps, three of them under 30 ps:

.. code-block:: text

   SRAM clock, pass 1: 73.7 ps + 0.35 ps/um from the feeding point, 37.3 ps a delay buffer
   SRAM clock, pass 2: 120.8 ps + 0.20 ps/um from the feeding point, 37.3 ps a delay buffer
   SRAM clock: u_lane_1/u_line_buffer/u_sram_inset/u_macro at 354.9 ps, 21.1 ps ahead of its 138 input registers,
     from clock_tap_west_north with 0 delay buffers
   Error: cts.tcl, 90 cts_post.tcl: 3 SRAM clock pins lead their input registers by less than 30 ps or more than 50 ps

A tap or split output is 60 to 100 um from an SRAM clock pin, and the path from it through the SRAM's own BUFx8
buffer took 120 to 150 ps with placement parasitics, so even the earliest point of the tree arrives too late for a
40 ps lead. The change is held back. Reaching the window needs a faster SRAM feed (a stronger buffer near the
feeding point driving the long wire, or a dedicated branch from the tap), which is still to be tried.
