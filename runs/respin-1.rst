respin-1: clone enables, tap-net rule, balance and restitch on global route
=========================================================================

The clock tree and global-route stages of the release 1.1 flow (d5c1c25, with the scan restitch of b6842ca) were run
on release-2's placed database, which the flow rebuilds unchanged from the frozen RTL. The tree stage and global route
ran at 8 threads and detailed route, the hold ECO and finishing at 4, so the routed database differs in detail from
what a run at the pinned 8 threads gives. Logs of the runs cts-5, grt-5 and route-5 are summarized here.

Tree stage
----------

- 86 gates are split into 1,008 more clones as before, and 724 BUFx4f buffers now drive the clone groups' enables
  and test enables, one for each group of at most 8 nearby gate cells within 40 um.
- The tap nets take the trunk's rule (0.16 um on M6, double spacing). Global route dropped the rule on the west-south
  tap net and on the H-tree root net to clear congestion (GRT-0273) and kept it on the three other tap nets.
- The SRAM feeds were first picked by the model alone, with the new bounds checked. Two of twelve pins landed 12 to
  15 ps after their target at the tree stage, and two 17 to 18 ps after it at global route (run grt-5, stopped by the
  hook). Feeding points lie on a coarse grid of arrivals and the residual of the delay model differs from point to point, so the
  pick now tries the next best points of an SRAM still over 3 ps off and keeps the closest it measured, and the
  SRAM buffer's flavour (L, SL or R) trims what is left. All twelve then landed within 1.9 ps of their target
  on global-route parasitics, 9.1 to 11.9 ps after the earliest flip-flop and 11.3 to 18.1 ps ahead of their
  registers' mean.
- Setup only is repaired after the tree: setup +0.03 ps, hold -35.3 ps, left for global route.

Global route
------------

The first attempt with repair inside the hook stopped on EST-0104 (stale parasitics after the hook's edits). An
estimate from placement before the global-route estimate clears the mark (grt-5c).

.. code-block:: text

   Branch balance on global route, round 1, clk_core: 1010 branches, means from 296.1 to 342.2 ps, target 331.9 ps
   Branch balance on global route, round 4, clk_core: 1010 branches, means from 307.2 to 342.2 ps, target 330.6 ps
   Branch balance on global route: 96 delay cells added and 139 taken off, 1715 in the tree
   Scan restitch: 6112 hops capture late, down from 6325; scan wire 98507 um, was 64116 um
   [INFO RSZ-0038] Inserted 1047 buffers in 394 nets.
   [INFO RSZ-0046] Found 1118 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1104 hold buffers.
   worst slack max -2.28
   worst slack min 10.01

Most of the hops that still capture late lie inside a branch, where flops of one leaf net arrive within a few ps of
each other. Leaving out the heads and tails, the worst late hop is 4.5 ps or less on 12 chains; chains 4, 6 and 10
reach 15.2, 10.3 and 29.4 ps, at synchronizer pairs whose two stages hang on different leaf buffers (7 pairs). Heads
and tails sit within 3.7 ps of their clock's mean latency at both corners. Ordering the flops inside each branch by
arrival instead of along the curve gave about 102 mm of scan wire (a trial on release-2's database).

Routed
------

Detailed route ended with 0 violations. The hold ECO swapped 13 cells at the fast corner, from +3.3 to +6.4 ps. The
flow's own figures: setup +16.3 ps at the slow corner, hold +14.4 ps at the typical and +21.4 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure (own checks, slow corner, routed SPEF)
     - release-2
     - respin-1
   * - insertion delay
     - 343.3 ps
     - 333.1 ps
   * - skew, all sinks
     - 73.4 ps
     - 48.5 ps
   * - flip-flop spread
     - 67.7 ps
     - 48.5 ps
   * - west-north tap flip-flops, mean / latest
     - 319.2 / 343.3 ps
     - 311.6 / 333.1 ps
   * - SRAM clock pins
     - 269.9 to 303.6 ps
     - 294.4 to 305.3 ps (earliest flip-flop 284.6 ps)
   * - placed cells and cell area
     - 89,177, 12,784 um2
     - 85,291, 12,388 um2
   * - HB hold cells (scan inputs only)
     - 5,567 (4,373)
     - 1,104 (107)

The hold cells were counted with the database session of ``make impl-facts``; the power split needs the sign-off's
table and was not run on this database.

Kit-update what-if
------------------

``make kit-whatif`` on respin-1's routed database (4 threads a session), from whatif.rpt:

.. code-block:: text

   figure                                          kit     update     change
   clk_core insertion delay, slow, ps            333.1      340.5       +7.4
   clk_core skew, slow, ps                        48.5       49.1       +0.6
   setup WNS, func, slow, ps                      16.3       -2.3      -18.6
   hold WNS, func, fast, ps                        6.4        6.7       +0.3
   hold WNS, shift, fast, ps                       6.9        6.7       -0.2
   slew violations, func, fast                       0          0       +0.0
   worst slew, func, slow, ps                    273.5      291.6      +18.1
   worst slew, func, fast, ps                    273.5      288.3      +14.8
   barred instances                                  0          0       +0.0

Release 1.0's database read 316.0 and 331.0 ps of worst slew at the fast corner, with 13 pins over the limit under
the update (run whatif-2). Here no pin is over 290 ps at the fast corner on the frozen database, and none over 310 ps
under the update, so the kit-update ECO needs no split. Setup under the update is left to the ECO's swaps, as in
release 1.0.
