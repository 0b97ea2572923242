signoff-2: the sign-off groups that route-2's changes touch
=============================================================

``signoff run signoff/compositor.toml -j 8 -D flow_build=build/next --out build/signoff/next --only
timing,rtl,equiv,lvs,layout,structure,crossings`` on route-2's database before its hold ECO ran (flow a705818), from
11:22 to 12:05. drc, gate-level simulation and the RTL-only groups were left out, so this is no sign-off run. The run
listed ``SIGNOFF FAIL``, with rtl and electrical failing only because their pending rows had nothing left to cover.

.. code-block:: text

   rtl pass registers 12909 of 12918 registers' next states proved equal to the RTL
   rtl pass random 0 differences from the RTL in 64 random runs of 20000 cycles
   electrical pass slew/func/SS 0 pins over; worst u_lane_3/u_line_buffer/port_data[83]$_DFF_P_/D 0.259 ns (at most 0.32)
   electrical pass slew/func/FF 0 pins over; worst u_pixel_output/_4943_/A1 0.2264 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000198 ns (at least 0), cmd_valid to u_packet_decoder/word_valid$_SDFF_PP0_/D
   ir fail drop/VDD 3.7067 % (at most 3), 25.9 mV at clock_split_10 (198.99, 120.69)
   PASS  structure, placement, crossings, equiv, lvs, grid, macros, parasitics, corners, power, routing, exceptions,
         clocks, constrained, sdc

.. list-table:: Worst slack in ps, before the ECO
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +23.3
     - +10.7
   * - func
     - typical
     - +191.5
     - +10.1
   * - func
     - fast
     - +239.7
     - -0.2 (1 endpoint)
   * - shift
     - slow
     - +5,621
     - +10.7
   * - shift
     - typical
     - +5,720
     - +10.1
   * - shift
     - fast
     - +5,770
     - -0.2 (1 endpoint)

Against signoff-1 on route-1: slew is met everywhere (worst 0.259 ns at the slow corner, against 0.420), every
register pairs with its RTL bit, setup at the slow corner has 23.3 ps (3.2), the sign-off's clock skew is 38.7 ps
(99.2) and its clock-pin slew 50.5 ps (limit 60). Power is 108.9 mW, IR drop 3.71% on VDD and 2.16% on VSS, cells
86,730, wire 475,454 um with 0 router violations. The die is 328.320 x 166.320 um, 0.864 um wider than the frozen
outline (see route-2).

The one hold miss is an input port path that the ECO's first version did not see, because it read the SDC before the
parasitics and with three corners at once. With the SPEF read first and one corner a session, its fast session reads
the same -0.2 ps and swaps ``input326`` to RVT (flow 70ccb18 and 8ef39df). The ECO's own fast session then
read +1.8 ps. The finish stage after that ECO and a sign-off timing run on it were cut short when the machine was
replaced, and the build folder was lost; route-2 after its second ECO was therefore never judged by the sign-off.
