signoff-4: make signoff from an empty build folder, SIGNOFF PASS
================================================================

``make signoff`` rebuilt the design from an empty build folder at 8 flow threads (flow and configuration a875a2f, RTL
6d6eb18, the frozen outline pinned) and ran the whole sign-off at ``-j 12`` with ``--record``, then every own check
with its self-test. It took 3 hours 17 minutes: the flow 2 hours 21 minutes to the GDS, the sign-off 45 minutes and
the own checks 14 minutes. This is the first pass of the clock tree with span limits (27157ea) at the pinned thread
count.

.. code-block:: text

   PASS  lock, size, structure, design, bench, crossings, grid, equiv, coverage, lvs, placement, electrical,
         parasitics, slack, corners, macros, power, rtl, exceptions, clocks, constrained, sdc, ir, drc, mutants,
         routing, gatesim, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS compositor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   CLOCK-TREE PASS: insertion delay 343.3 ps, skew 73.4 ps over 10416 flip-flops and 12 SRAM clock pins
   SCAN-SHIFT PASS: 16 chains, lengths 801 801 802 801 808 801 801 808 802 801 808 801 801 802 801 801
   FOUR-STATE PASS
   CHECK-FLOORPLAN PASS
   VT-SHARE PASS: SLVT is 21.52% of 89177 logic cells, limit 25%

The self-tests of the clock-tree and scan-shift checks failed their bad inputs as they should. The design is signed
off, and this database is the frozen routed database from which the kit-update ECO starts. signoff/pending is empty
after the run: the own clock-tree check removed its row.

The flow
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis (6 min)
     - 80,038 cells, 12,856 registers
   * - floorplan, scan swap, placement and chain stitch (13 min)
     - the frozen outline, 54.1% at the floorplan; 16 chains of 801 to 808 flops
   * - clock tree (12 min)
     - 30 split, 208 branch and 252 leaf buffers, 1,853 delay buffers, as in run cts-2
   * - global route (39 min)
     - overflow 0 after the extra rounds; 314 hold buffers, as in run cts-2
   * - detailed route (53 min)
     - 22,608 violations after the first pass, 0 at the end
   * - hold ECO, fill, GDS
     - 8 cells one flavour slower at the fast corner, hold +4.1 ps

The global route and the hold ECO repeat route-3's figures exactly, and the own clock-tree check reads the same
343.3 ps and 73.4 ps, so the routed tree is the one judged in route-3.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - signoff-4 (signoff-3 before the span limits)
   * - setup WNS, func, SS / TT / FF
     - +15.2 / +211.4 / +253.2 ps (+14.0 / +221.7 / +259.6)
   * - setup WNS, shift, SS / TT / FF
     - +5,550.7 / +5,657.4 / +5,716.7 ps
   * - hold WNS, both modes, SS / TT / FF
     - +20.2 / +10.9 / +4.1 ps (+21.2 / +11.9 / +4.4)
   * - clk_core port skew, SS / TT / FF (limit 45.5 ps)
     - 15.7 / 13.0 / 12.4 ps
   * - clk_noc port skew, SS / TT / FF (limit 62.5 ps)
     - 9.9 / 8.6 / 10.5 ps (89.5 / 94.5 / 99.2, missed)
   * - clock-pin slew, TT (limit 60 ps)
     - 45.9 ps (41.4)
   * - worst slew, SS / TT / FF (limit 0.32 ns)
     - 0.303 / 0.305 / 0.316 ns, a return-FIFO gate clone's SE pin (0.349 ns at a clock branch input, missed)
   * - own clock-tree check: insertion, skew
     - 343.3 ps, 73.4 ps (355.9, 100.7, missed)
   * - IR drop, VDD / VSS (limit 3%)
     - 1.97% (13.8 mV) / 1.60% (11.2 mV) (1.86% / 1.34%)
   * - power at TT on the workload
     - 112.1 mW: macros 74.0, clock 14.8, leakage 1.9 (110.5)
   * - cells, registers
     - 80,038 synthesised, 89,177 placed, 75,496 logic, 12,856 registers
   * - cell area, utilization
     - 12,784 um2, 57.07% routed
   * - wire, vias
     - 579,808 um, 880,243 vias
   * - DRC beyond the stock markers, router violations, LVS
     - 0, 0, clean (75,953 stock markers)
   * - coverage, mutants
     - 99.10% lines, 98.88% branches; 27 of 30 (90%), 14 of 20 in control logic (70%)
   * - bench
     - bench_line_cycles 2,048; the RTL runs take 54.7 s

Against signoff-3 the clock tree with span limits costs 1.6 mW of clock power (14.8 mW against 13.2 mW) and 0.3 ps of
hold at the fast corner, and gives 1.2 ps more setup at the slow corner. The IR drop rose from 1.86% to 1.97% on VDD, its
worst point moving to a buffer under the SRAM row's north edge.

Hold cells
----------

Of the 5,567 HB hold cells in the routed database, 4,358 feed scan inputs only (counted by walking each HB cell's
fan-out to the register pins). The chains are still stitched by location before the tree, so restitching them by
clock group after the tree (design review row 22) has not been done, and no before-and-after count exists.

Not checked here: the kit update. Its what-if and the ECO on this database are in runs whatif-2 and eco-2.
