route-3: the clock tree with span limits, routed
================================================

The build folder of run cts-2 (signoff-3's placement, flow 27157ea, tree stage and global route at 4 threads) was
taken through detailed routing, the hold ECO, fill and the final report at 14 threads, so that the tree change could
be judged routed in the same session. Its thread counts differ from the flow's pinned 8, so ``make signoff`` will not
repeat this database exactly; it is a judgement of the change, not the release database.

- Detailed routing: 14,173 violations after the first pass, 1,667 after the second, 807 after the third, 0 at the
  end, in 42 minutes.
- Hold ECO (flow's view, extracted parasitics): fast corner 8 VT swaps, +4.1 ps after; typical +10.9 ps and slow
  +20.2 ps untouched; slow setup +15.2 ps.
- Own clock-tree check at the slow corner on the routed wires (database before the ECO's VT swaps, which touch no
  clock cell, with the ECO's extracted SPEF): ``CLOCK-TREE PASS``, insertion delay 343.3 ps (limit 350), skew
  73.4 ps (limit 80), flip-flop spread 67.7 ps, mean 304.8 ps. signoff-3's tree read 355.9 ps and 100.7 ps.

.. code-block:: text

   sinks                                     count    min ps   mean ps    max ps
   flip-flops                                10416     275.6     304.8     343.3
   SRAM clock pins                              12     269.9     284.8     303.6
   clock gates (apart)                         766     240.0     271.4     313.5
   flip-flops, clock_tap_east_north           2624     275.6     297.1     314.8
   flip-flops, clock_tap_east_south           2641     280.2     299.6     314.4
   flip-flops, clock_tap_west_north           2575     280.3     319.2     343.3
   flip-flops, clock_tap_west_south           2576     285.7     303.7     316.8

Both limits now hold, but with 6.7 ps and 6.6 ps to spare, and the mean arrival is 22 ps later than signoff-3's:
the west-north tap's registers arrive 15 to 20 ps after the other three taps', and its latest register
(``u_lane_1/u_line_buffer/inset_word_hold[77]``) sets both figures. That tail was not traced in this session.

``signoff run --only clocks,electrical,slack -D flow_build=build/next`` on this database (-j 12, with signoff-3's
pending rows in place) passes every measured item: ``clk_noc`` port skew 9.9 / 8.6 / 10.5 ps at SS / TT / FF
(limit 62.5; signoff-3 99.2), no pin over the 0.32 ns slew limit (worst 0.303 ns, a clock gate's SE pin),
clock-pin slew 45.9 ps at TT (limit 60), and slack 36 of 36 (setup +15.2 ps, hold +4.1 ps). It fails only
because the two pending rows written for signoff-3 have nothing left to cover here. The whole sign-off was not run
on this database.
