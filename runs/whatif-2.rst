whatif-2: signoff-4's frozen database timed under the kit update
================================================================

``make kit-whatif WHATIF_DB=build/compositor/6_final.odb`` (flow/whatif.mk of 4ff18f0 with the fast SRAM view added
to its prerequisites, 1 thread a session, two sessions at a time) on the signed-off database of run signoff-4. A first
attempt stopped in its fast-corner sessions because the auxiliary build folder had no fast-corner copy of the SRAM
view; the target now builds it. Every figure equals route-3's (run whatif-1), as the two routed databases do:

.. code-block:: text

   Kit-update what-if on /work/main/build/compositor/6_final.odb, extracted with the kit's rules and with the update's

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
   hold WNS, shift, slow, ps                      23.5       23.9       +0.4
   setup WNS, shift, typical, ps                5652.1     5642.6       -9.5
   hold WNS, shift, typical, ps                   14.0       14.4       +0.4
   setup WNS, shift, fast, ps                   5712.9     5705.3       -7.6
   hold WNS, shift, fast, ps                       4.1        3.4       -0.7
   slew violations, func, slow                       0          0       +0.0
   slew violations, func, typical                    0          3       +3.0
   slew violations, func, fast                       0         13      +13.0
   slew violations, shift, slow                      0          0       +0.0
   slew violations, shift, typical                   0          3       +3.0
   slew violations, shift, fast                      0         13      +13.0
   worst slew, func, slow, ps                    303.3      318.8      +15.5
   worst slew, func, typical, ps                 305.4      320.5      +15.1
   worst slew, func, fast, ps                    316.0      331.0      +15.0
   worst slew, shift, slow, ps                   303.3      318.8      +15.5
   worst slew, shift, typical, ps                305.4      320.5      +15.1
   worst slew, shift, fast, ps                   316.0      331.0      +15.0
   barred instances                                  0          0       +0.0

Decision, written into the specification (Timing and threshold voltage; Kit update ECO): the frozen database keeps
6.7 ps of insertion and 15.2 ps of setup, less than the update takes, so the limits are kept after the ECO by its
repair steps, not by margin. On this database they give insertion 345.5 ps and skew 70.0 ps, setup +10.7 ps at the
slow corner and hold +6.0 ps at the fast corner (run eco-2). The 13 slew misses are not recovered by them.
