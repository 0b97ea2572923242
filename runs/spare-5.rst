spare-5: the spare-cell base with buffered register output nets, and its kit-update ECO
=======================================================================================

The flow of f6598c0 (base and kit-update ECO) on the dev build at the pinned 8 flow threads, again from global route
on run spare-4's placement and clock tree (the stages before it are unchanged). The sign-off ran in the dev
worktree, which does not sit beside the lock, so the lock item reads N/A; the lock files are main's, unchanged. This
is not a release run.

Against spare-4, the global-route hook gives each register output net whose loads read over 180 ps with placement
parasitics a BUFx4f_ASAP7_75t_L at its driver, because the kit-update ECO cannot mend such a net: spare-4's ECO
database read 330.1 ps at the slow corner on ``u_fetch_scheduler/_13313_/B``, driven by a flip-flop.

Global route and route
----------------------

.. code-block:: text

   Clock detours on global route, round 1: 5 of 1335 leaf nets
   Branch balance on global route: 314 delay cells added and 224 taken off, 2159 in the tree
   Register output nets: 387 over 180 ps with placement parasitics, each given a BUFx4f_ASAP7_75t_L at its driver
   Input hold guard: 7 minimum input delays 15 ps earlier for the repair
   repair_design: 226 slew violations (408 in spare-4), 497 buffers in 215 nets (1043 in 395)
   hold repair: 1105 endpoints, last line WNS 10.003 ps at u_axi_read_port/beat[4] under the guarded SDC
   Input hold guard: the SDC is read again; worst hold slack 10.01 ps
   worst slack max -1.13   (spare-4: -13.75)
   worst slack min 8.45
   global route 35 min 5 s; detailed route 25 min 4 s, 0 violations, 624,407 um of wire

Hold ECO on the routed database (flow timing, one corner a session): 1 setup swap (slow corner 14.1 to 17.9 ps);
fast corner -4.7 ps before, 52 endpoints under 7 ps in the first pass, 3 in the second and none in the third, 58
swaps, +7.0 ps after; typical +14.4 ps and slow +24.1 ps needed none.

Frozen base: sign-off
---------------------

``SIGNOFF FAIL compositor (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``.

.. code-block:: text

   setup  +17.9 ps (SS)            hold  +7.0 ps (FF)
   port skew 32.6 ps               clock skew 59.7 ps        clock-pin slew at TT 46.6 ps
   placed cells 87,868, cell area 12,683 um2, wire 624,408 um, power at TT 114.03 mW
   IR drop VDD 1.76%, VSS 1.40%

The electrical item fails (9 of 13 items pass):

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_axi_read_port/beat[231]$_DFF_P_/D 0.3286 ns (at most 0.32)
   fail slew/func/FF: 8 pins over; worst u_axi_read_port/u_return_fifo/g_entry[5].u_entry_gate/u_icg_se_1/A 0.3299 ns
     (at most 0.32), u_axi_read_port/u_return_fifo/g_entry[4].u_entry_gate/u_icg_se_1/A 0.3299 ns (at most 0.32)
   (the shift mode reads the same)

Run spare-4's worst were 0.3037 ns at SS (the register net that this run buffers) and 0.2401 ns at FF. Both new
misses are long nets that the global-route repair had already buffered and judged under its target (30% under the
limit on global-route parasitics):

- ``net11156``: ``place11157`` (BUFx3_ASAP7_75t_L) at x = 171.7 um to ``u_axi_read_port/beat[231]`` at x = 307.4 um,
  136 um of half-perimeter and 141 um of wire, two pins;
- ``net12018``: the test enable fed to the return FIFO's entry-gate test-enable buffers (``u_icg_se_*``, BUFx4f),
  25 pins and 159 um of wire, driven by the repair buffer ``wire12019`` (BUFx24_ASAP7_75t_R), whose own input net
  ``net12019`` has 47 pins and 194 um of wire.

The cause is not traced further. The base of this run is not signed off.

Own checks on the frozen database (``make signoff-own-checks``), all pass:

.. code-block:: text

   CLOCK-TREE PASS: insertion delay 334.3 ps, skew 63.1 ps over 10525 flip-flops and 12 SRAM clock pins
   SCAN-SHIFT PASS: 16 chains, lengths 809 to 815, 1631 shift cycles per chain in 3 runs
   FOUR-STATE PASS; CHECK-FLOORPLAN PASS; VT-SHARE PASS: SLVT is 21.92% of 87868 logic cells
   readiness: 237 windows of 40 x 40 um; fewest spare gates 30 and fewest spare flops 2 at (2, 92) um; 231 of 237
     windows hold at least 30 gates and 4 flops
   reach: every logic cell has a spare group centre within 13.1 um
   SPARE-CELLS PASS: 129 groups whole, 2322 spare cells with their masters, none in use

Kit-update ECO
--------------

.. code-block:: text

   clock gates to swap faster: 5
   pins over 310 ps at the fast corner: 14, drivers to swap faster: 2
   pins over 310 ps at the slow corner: 19, drivers to swap faster: 5
   setup swaps: 7, slow corner 9.6 to 12.8 ps
   fast corner hold 6.5 to 7.1 ps in two passes, 3 swaps
   20 cells swapped in all

``u_fetch_scheduler/_13313_/B`` is no longer among the pins over 310 ps. Its sign-off (``make signoff-eco-run``):
``SIGNOFF FAIL compositor_eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna,
rebuilt, levels, faults, record``; the frozen item and the goals pass. Electrical fails at every corner on the same
long nets as the frozen base, worse under the update:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst u_axi_read_port/beat[231]$_DFF_P_/D 0.3484 ns (at most 0.32)
   fail slew/func/TT: 9 pins over; worst u_axi_read_port/u_return_fifo/g_entry[5].u_entry_gate/u_icg_se_1/A 0.3288 ns
   fail slew/func/FF: 13 pins over; worst u_axi_read_port/u_return_fifo/g_entry[5].u_entry_gate/u_icg_se_1/A 0.3412 ns

Metal-only route
----------------

``make meco-route`` on this run's kit-update database: the derivation again changes 139 nets (the committed bound
matches); 6,113 guide tiles; the router fell from 1,220 violations to 34, 2 and then 1 short on M2 from pass 3 on,
at a peak of 8.2 GB. ``MECO_DROUTE_END_ITER`` was 17 in this run, and the router runs passes 0 to that number, so it
entered pass 17, the one that rips up every net; the run was stopped there and the setting is now 16. The short's
nets were not reported (the router writes its report at the end). No metal-only database was routed.
