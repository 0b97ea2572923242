eco-2: the kit-update ECO on signoff-4's database, and its sign-off
===================================================================

``make kit-eco-checks`` (commit df8a9f7's scripts) ran the kit-update ECO on signoff-4's routed database
(``5_route.odb``) in ``build/eco`` at 2 threads, beside signoff-4's sign-off run. The swaps took 19 minutes, fill,
extraction and GDS 4 minutes and the own checks 3 minutes. Every step made the same choices as on route-3's database
(run eco-1), which signoff-4's matches in every figure read so far.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (signoff-4)
     - frozen under the update
     - ECO database
   * - barred instances
     - 0
     - 0
     - 0
   * - cells swapped
     - 
     - 
     - 59: 47 clock gates to SLVT, 1 slew driver RVT to LVT, 6 for setup, 5 for hold
   * - cells added, removed, moved
     - 
     - 
     - 0, 0, 0 (the sign-off's frozen check: ports, pins, pin order, outline, placement, logic unchanged)
   * - clk_core insertion delay, skew (own check, slow)
     - 343.3 ps, 73.4 ps
     - 350.6 ps, 75.1 ps
     - 345.5 ps, 70.0 ps
   * - setup WNS, slow
     - +15.2 ps
     - -2.5 ps
     - +10.7 ps
   * - hold WNS, fast
     - +4.1 ps
     - +3.4 ps
     - +6.0 ps
   * - worst slew, fast (limit 0.32 ns)
     - 0.316 ns
     - 0.331 ns
     - 0.330 ns, 13 pins over
   * - SLVT share
     - 21.52%
     - 
     - 21.58% of 89,177

The columns under the update come from the what-if of route-3's database (run whatif-1); the what-if of signoff-4's
own database is in run whatif-2.

Own checks on the ECO database:

.. code-block:: text

   BARRED-CELLS PASS: no barred instance among 550336 in /var/cache/troctolite/build/eco/6_final.odb
   barred-count-selftest: the count fails the planted INVxp33_ASAP7_75t_R, a missing listing and a listing cut short
   CLOCK-TREE PASS: insertion delay 345.5 ps, skew 70.0 ps over 10416 flip-flops and 12 SRAM clock pins
   VT-SHARE PASS: SLVT is 21.58% of 89177 logic cells, limit 25%

Sign-off
--------

``signoff run signoff/compositor_eco.toml -j 12 --record`` on the ECO database (configuration of fb83b41, the update's
OpenRCX rules in every corner, the frozen database of signoff-4 as the ``[frozen]`` start) took 47 minutes, with the
electrical miss listed in signoff/pending beforehand from run eco-1:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, grid, crossings, placement, macros, frozen,
         parasitics, slack, corners, lvs, power, exceptions, constrained, clocks, sdc, ir, routing, rtl, drc,
         mutants, gatesim, goals
   OPEN  electrical   11 of 13 items passed, 658 s
         fail slew/func/FF: 13 pins over; worst u_axi_read_port/u_return_fifo/g_entry[1].u_entry_gate/u_icg_clone_37/SE
         0.3298 ns (at most 0.32)   (the same in shift mode)
   N/A   antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN compositor_eco (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure, ECO database under the update
     - value
   * - setup WNS, func, SS / TT / FF
     - +10.7 / +209.0 / +252.0 ps; shift +5,533.0 ps at SS
   * - hold WNS, both modes, SS / TT / FF
     - +21.9 / +12.2 / +6.0 ps
   * - port skew, worst corner
     - clk_core 16.8 ps (limit 45.5), clk_noc 11.2 ps (limit 62.5)
   * - clock-pin slew at TT
     - 49.2 ps (limit 60)
   * - worst slew, SS / TT / FF
     - 0.315 / 0.319 / 0.330 ns, the same SE pin
   * - IR drop, VDD / VSS
     - 1.98% / 1.61%
   * - power at TT on the workload
     - 112.6 mW (112.1 frozen)
   * - wire capacitance at SS
     - 102.8 pF (94.2 pF frozen)
   * - frozen check
     - 0 changes to ports, pins, pin order, outline, placement and logic; cells resized 59, added 0, removed 0,
       moved 0, nets rerouted 0

The ECO database is not signed off. Its one miss is the slew of 13 test-enable pins on one net at the fast corner,
which a flavour swap of the driver cannot mend (run eco-1). One attempt has been made; the next are splitting that
net at its cause in the frozen flow, or buffering it with an incremental route in the ECO.
