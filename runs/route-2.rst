route-2: second pass with the RTL's register names and slew margin
===================================================================

The first whole sign-off run (signoff-1) left three misses that the flow had to answer: register names that pair the
wrong RTL bits, data slew over 0.32 ns on long x1 flop outputs and the scan-enable tree, and a hold miss that needed
an ECO. Route-2 runs the frozen RTL (6d6eb18) from synthesis to GDS in build/next at 8 threads with these changes:

- Synthesis maps every RTL array to registers before it can merge them into wider words (fe07b26), so the fetch
  scheduler's ``job_done`` has 96 registers named ``job_done[0..11][0..7]``.
- The repair at global route works to 30% below the slew limit (a705818).
- The hold ECO stage follows detailed routing (``make eco``).

Its first detailed routing, started without the slew margin, was stopped in its second iteration once signoff-1 had
shown the slew misses, and the pass went on from global routing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-1
     - route-2
   * - synthesis cells (SRAMs left out), registers
     - 79,334, 12,858
     - 80,038, 12,856
   * - clock tree stage
     - 1,347 delay buffers
     - 1,433 delay buffers, 13 min
   * - repair at global route
     - 193 slew nets, 487 buffers
     - 102 slew nets at 30% margin, 245 buffers; 164 hold buffers; 29 min
   * - global-route overflow, M2 use
     - 0, 31.9%
     - 0, 27.5%
   * - detailed route
     - 22,597 to 0 in 7 iterations, 74 min
     - 21,308 to 0 in 7 iterations, 71 min
   * - wire, routed
     - 574,535 um
     - 475,454 um
   * - die
     - 327.456 x 166.320 um
     - 328.320 x 166.320 um (outline derived again, see below)
   * - own clock-tree check
     - 326.2 ps, 77.3 ps
     - 301.4 ps, 51.7 ps over 10,416 flops and 12 SRAM pins
   * - SLVT share
     - 22.00% of 87,623
     - 22.02% of 86,730
   * - scan shift simulation
     - pass
     - pass, chains of 801, 802 and 808

The floorplan still derived the outline from the synthesised area, and the new synthesis has 0.9% more cells, so the die
came out 0.864 um wider than the outline fixed at the freeze. The flow now pins the frozen outline (70ccb18), so the
next pass starts again from the floorplan, and route-2 serves only to judge the changes above. The sign-off groups
that they touch ran on it (run signoff-2).
