whatif-1: route-3's database timed under the kit update
========================================================

``make kit-whatif`` on route-3's routed database (the clock tree with span limits, flow 27157ea) extracted it twice,
with the kit's OpenRCX rules and with the update's (capacitance +10% on M1 to M4, +6% on M5 to M7, from
scripts/kit_update.py), and timed each SPEF in one session per corner and mode, with the specification's 0.32 ns slew
limit on every pin. The own clock-tree check read both SPEFs at the slow corner. Cells keep their own Liberty, so the
figures show what the heavier wires cost before the ECO replaces or repairs anything. Over 91,031 nets the update's
extraction has 9.1% more capacitance (94.2 pF to 102.8 pF).

.. code-block:: text

   figure                                          kit     update     change
   clk_core insertion delay, slow, ps            343.3      350.6       +7.3
   clk_core skew, slow, ps                        73.4       75.1       +1.7
   setup WNS, func, slow, ps                      15.2       -2.5      -17.7
   hold WNS, func, slow, ps                       20.2       21.8       +1.6
   setup WNS, func, typical, ps                  211.4      208.8       -2.6
   hold WNS, func, typical, ps                    10.9       12.2       +1.3
   setup WNS, func, fast, ps                     253.2      251.5       -1.7
   hold WNS, func, fast, ps                        4.1        3.4       -0.7
   setup WNS, shift, slow, ps                   5545.5     5533.8      -11.7
   hold WNS, shift, fast, ps                       4.1        3.4       -0.7
   slew violations, func, fast                       0         13      +13.0
   worst slew, func, slow, ps                    303.3      318.8      +15.5
   worst slew, func, fast, ps                    316.0      331.0      +15.0
   barred instances                                  0          0       +0.0

Under the update this database would miss the own clock-tree check (insertion 350.6 ps at
``u_lane_1/u_line_buffer/inset_word_hold[72]``, a west-north register), setup at the slow corner (-2.5 ps, TNS
-11.1 ps) and the slew limit at 13 pins at the fast and 3 at the typical corner. All 13 are test-enable (``SE``) pins
of clock-gate clones in the return FIFO of ``u_axi_read_port``, at 324 to 331 ps. Hold at the fast corner keeps
3.4 ps. No instance of a barred master is present: the flow bars every xp cell but the HB delay cells, the flops are
LVT, and the eco stage only swaps towards slower flavours.

The run used a first version of the what-if script for the func slow and typical sessions, which printed the slew
check's slack scaled by 1e12; those four lines were converted to the worst slew (320 ps less the slack) by hand
before the summary was written. The other sessions printed the worst slew directly.
