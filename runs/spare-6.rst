spare-6: the spare-cell base with long nets buffered at global route, its kit-update ECO and the metal-only ECO
================================================================================================================

The flow of 4cba4c4 (base, kit-update ECO and metal-only ECO) on the dev build at the pinned 8 flow threads, from
global route on run spare-4's placement and clock tree (the stages before it are unchanged). The sign-offs ran in
the dev worktree, which does not sit beside the lock, so the lock item reads N/A; the lock files are main's,
unchanged. This is not a release run.

Against spare-5, the global-route repair also buffers every net longer than 100 um (``GLOBAL_ROUTE_MAX_WIRE_UM``),
and the metal-only route is tried again without a spare cell that a route could not reach.

Why long nets: slew probe on spare-5
------------------------------------

Run spare-5's routed base failed the sign-off's slew limit on two long nets that the global-route repair had
buffered and judged well under its target (30% under the limit). A probe (slew-probe-1; scratch OpenROAD sessions,
not part of the flow) read spare-5's global-route database twice, once with placement parasitics and once after a
fresh global route with global-route parasitics, and its routed database with the SPEF of its hold ECO, each with
the slow and fast Liberty, and listed every pin over 150 ps:

.. code-block:: text

   pin (ps)                                             placement SS   global route SS   routed SS   routed FF
   u_axi_read_port/beat[231] D   (141 um, BUFx3)              172.3         under 150         328.6       289.4
   ..g_entry[5].u_entry_gate/u_icg_se_1 A (BUFx24 net)        301.9             190.7         314.6       329.9
   ..g_entry[4].u_entry_gate/u_icg_se_2 A                    not read           178.9         303.4       317.4

Of the 14 pins that routed over 300 ps at SS, 12 are test-enable buffers of the return FIFO's entry gates, one is
``beat[231]`` and one a scan input in the return FIFO (``g_entry[4].stored[36]`` SI, 194.9 ps estimated, 302.4 ps
routed); the global-route estimate read all of them under 200 ps. On other pins the estimate and the routed
slew were close (``input211`` A 216.6 against 292.4 is the next widest gap). ``beat[231]``'s net is on M2 both in
its guide and routed (134 um of M2); its routed resistance is 4.3 kohm and capacitance 29.3 fF, so the gap is in
how the estimate carries slew along a long resistive wire, not in the layer. A tighter slew margin would buffer
every net to reach these few, so the repair now cuts long nets by length instead. Routed spare-5 had 558 nets over
100 um.

Global route and route
----------------------

.. code-block:: text

   Clock detours on global route, round 1: 5 of 1335 leaf nets; round 2: 0
   Branch balance on global route: 314 delay cells added and 224 taken off, 2159 in the tree
   Register output nets: 387 over 180 ps with placement parasitics, each given a BUFx4f_ASAP7_75t_L at its driver
   Input hold guard: 7 minimum input delays 15 ps earlier for the repair
   repair_design -slew_margin 30 -max_wire_length 100: 226 slew violations, 9 capacitance violations,
     511 long wires; 996 buffers in 583 nets (spare-5: 497 in 215)
   hold repair: 1066 endpoints, 7 hold buffers
   Input hold guard: the SDC is read again; worst hold slack 10.01 ps
   worst slack max -1.13, min 9.52
   global route 37 min 42 s; detailed route 26 min 30 s, 0 violations, 624,948 um of wire

Hold ECO on the routed database (flow timing, one corner a session): 3 setup swaps (slow corner 10.6 to 14.9 ps);
fast corner -5.1 ps before, 64 endpoints under 7 ps in the first pass, 2 in the second and none in the third, 74
swaps, +7.1 ps after; typical +15.0 ps and slow +22.5 ps needed none; 77 cells swapped in all.

Clock balance trials (stopped at global route)
----------------------------------------------

Port skew and clock skew of the spare-cell base are worse than 1.1's (run spare-5: 32.6 ps and 59.7 ps against 17.0
ps and 52.1 ps). The global-route branch balance leaves clk_core's branch means at 285.5 to 328.0 ps for a target of
325.7 ps and clk_noc's at 181.4 to 222.9 ps for 210.3 ps (this run, as spare-5). Four changes of the balance were
tried on this run's clock tree, each in a build folder of its own at 4 flow threads, and judged on the balance's own
figures at global route. None was kept; the flow of this run has the balance of spare-5.

.. code-block:: text

   trial    change                                                      clk_core means    clk_noc means   delay cells
   skew-1   an early branch gains the nearest number of steps,          285.5 to 338.7    184.9 to 224.5   898 added,
            from half a step early                                                                         247 off
   skew-2   a branch trimmed in an earlier round gains again once       291.9 to 328.0    181.4 to 222.9   315 added
            it is 1.5 steps early
   skew-3   a trimmed branch gains again from one step early            300.0 to 329.6    181.2 to 222.9   356 added
   skew-4   skew-3, then flavour swaps of the delay cells (SLVT,        292.7 to 330.4    181.2 to 215.6   1,945 swaps
            LVT, RVT: about -4 and +7.5 ps a swap) toward the target

The first round's target of clk_core is 305.7 ps and rises to 325.7 ps in the second, so the branches trimmed in
the first round are left early; skew-3 mends that (clk_core's spread 29.6 ps against 42.5 ps), but its global route
stopped on the SRAM clock bounds: with the early branches raised, five SRAM clock pins came out of the window between
the clock's earliest register and the mean of their input registers (``u_lane_1/u_line_buffer/u_sram_p0`` at 286.9
ps, 12.6 ps before the earliest register; four others 0.0 to 0.4 ps after their registers' mean). The window
narrows as the tree tightens, and the SRAM feed tuning does not reach it. skew-4's swaps moved most delay cells to
RVT (1,682 of 2,201) and did not narrow clk_core further. clk_noc's earliest branch (181.2 ps) has no delay cell and
stays where it is in every trial, and the ``beat`` registers' clone branches, which set clk_noc's port skew, are not
singled out by any of them. Port skew and clock skew stay open.

Frozen base: sign-off
---------------------

``SIGNOFF PASS compositor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
(``make signoff-run`` at 5 jobs, 62 minutes beside the other runs below).

.. code-block:: text

   setup  +14.9 ps (SS)            hold  +7.05 ps (FF)
   port skew 23.2 ps (clk_noc SS; u_axi_read_port/beat[138] at 206.7 ps, mean 183.5 ps); clk_core 15.4 ps
   clock skew 59.6 ps              clock-pin slew at TT 46.3 ps
   worst slew 0.291 ns at SS (wire8060 A), 0.2362 ns at TT, 0.2385 ns at FF
   placed cells 88,371, cell area 12,748 um2, utilisation 57.0%, wire 624,948 um, power at TT 114.10 mW
   IR drop 1.75%

Own checks on the frozen database (``make -k signoff-own-checks``), all pass:

.. code-block:: text

   CLOCK-TREE PASS: insertion delay 334.3 ps, skew 64.4 ps over 10525 flip-flops and 12 SRAM clock pins
   SCAN-SHIFT PASS: 16 chains, lengths 809 to 815, 1631 shift cycles per chain in 3 runs
   FOUR-STATE PASS; CHECK-FLOORPLAN PASS; VT-SHARE PASS: SLVT is 21.79% of 88371 logic cells
   SPARE-CELLS PASS: 129 groups whole, 2322 spare cells with their masters, none in use
   readiness: 231 of 237 windows of 40 x 40 um hold at least 30 gates and 4 flops (fewest 30 gates and 2 flops at
     (2, 92) um); reach: every logic cell has a spare group centre within 13.1 um

Every self-test of these checks failed on its planted fault.

Kit-update ECO
--------------

.. code-block:: text

   barred instances: 0
   clock gates to swap faster: 4
   pins over 310 ps at the fast corner: 0; at the slow corner: 0
   setup swaps: 20, slow corner 12.4 ps after; fast corner hold 7.2 ps after one more swap
   25 cells swapped in all; no cell added, moved or removed

``make signoff-eco-run`` (4 jobs, 82 minutes beside the other runs): ``SIGNOFF PASS compositor_eco: 28 passed; not
applicable: lock, antenna, rebuilt, levels, faults, record``. Setup +12.4 ps at SS, hold +7.19 ps at FF, port skew
22.8 ps, clock skew 55.8 ps, clock-pin slew at TT 49.6 ps, power 114.62 mW, IR drop 1.76%; goals nets_rerouted,
cells_moved and cells_removed 0, die area unchanged. ``make -k kit-eco-checks``: BARRED-CELLS PASS (0 of 560,097
instances), CLOCK-TREE PASS (335.3 ps, 59.6 ps), VT-SHARE PASS (21.81%), SPARE-CELLS PASS.

Metal-only ECO: trial on spare-5's kit-update database
------------------------------------------------------

With the route's retry (flow 4cba4c4) on spare-5's kit-update database: the first try left the M2 short at
``spare_02_01_nor2_1``'s output; ``scripts/meco_avoid.py`` listed that spare, and the second try's derivation took
``spare_02_01_nor2_0`` instead, again 139 nets (the committed bound), and routed clean (901 s, 0 violations, no
antenna violation; 136 of the 139 changed nets had wires to route, and the splice copied all 136). ``meco_avoid.py``
was also run once on a report whose violation named no changed net, and stopped with that message. The finishing steps
took two minutes.

Its sign-off (``signoff run signoff/compositor_meco.toml``, 4 jobs, 77 minutes): ``SIGNOFF FAIL compositor_meco (not
signed off): 27 passed; failed: electrical``. Every other item passed, among them frozen (ports, pins, pin order,
outline, base layers and clock tree unchanged), goals (cells_added, cells_removed, cells_moved, cells_resized 0;
nets_rerouted 139, at most 139), equiv against the patched copy's synthesis, bench, gatesim (24 of 24), mutants,
coverage, drc and lvs; setup +12.2 ps, hold +6.5 ps. Electrical failed at every corner on the change itself, not on
the base's nets:

.. code-block:: text

   slew/func/SS 57 pins over; worst spare_04_04_aoi21_0/A1 0.6272 ns (at most 0.32)
   capacitance/func/SS 1 pin over: spare_02_01_aoi21_0/Y 24.81 fF (at most 23.04)
   capacitance/func/FF 2 pins over: u_packet_decoder/payload[27] QN 48.85 fF (at most 46.08), spare_02_01_aoi21_0/Y

Two families: the clamp's select signals (``payload[27]`` and ``payload[11]`` QN, the coordinates' bit 11, and
their complements) fanned out from an x1 flip-flop or gate to 10 to 18 spare inputs up to 150 um apart (0.53 to
0.63 ns), and x1 spare gates placed between their inputs and their register drove that register from far away (the
``gaze_x`` and ``gaze_y`` D pins up to 0.41 ns). spare-5's own long nets (``beat[231]`` D, the test-enable
buffers) are in the list too, at 0.32 to 0.35 ns; this run's base mends those.

Metal-only ECO on spare-6's kit-update database
-----------------------------------------------

The derivation of 6731d72 adds spare buffer trees for spread fan-out and repeaters to far loads. It ran with that
commit's scripts; the outer retry loop was the one of 4cba4c4, which does not compare the bound after the clean try,
so ``make meco-bound`` was run by hand afterwards (the loop of 6731d72 compares it). The route took three tries:

.. code-block:: text

   try 1: 351 nets whose pin list changes; 18 violations left (M2 shorts at spare outputs); 17 spares listed
   try 2: 353 nets; 1 violation left (spare_01_01_buf_0's output); 1 more spare listed
   try 3: 350 nets; proved equal to the patched RTL at all 865 points of the decoder (833 registers paired by
          name); 1,198 edits; window route 1,063 s, 0 violations, no antenna violation, 347 of 350 nets with
          wires to route, all copied
   spare cells used: 223 (AOI21 23, OAI21 4, NAND2 69, NOR2 53, INV 48, BUFx2 26), of them 182 in fan-out
   trees and repeaters: 12 existing nets fed through trees (the clamp's select nets: 10 and 11 spare inputs over
   123 and 147 um, 15 and 20 cells), 23 points' loads reached through repeaters (up to 10 cells)
   finishing steps: 3 minutes; the GDS merge joined no path

The 18 avoided spares are mostly NAND2 and NOR2 cells of the inverter pairs, and three buffers, in groups where the
base's M2 wiring covers their outputs; group 02_01's tie-high net shorted where two pairs tie a NAND2 input high.
The sign-off's bound was written from try 3: 350.

Its sign-off (``signoff run signoff/compositor_meco.toml``, 12 jobs, 45 minutes): ``SIGNOFF FAIL compositor_meco
(not signed off): 27 passed; failed: routing``. Electrical passed at every corner (13 of 13 items; worst slew
0.3068 ns at SS on the base's ``wire8060``, worst spare output 13.93 fF), slack 36 of 36 (setup +10.2 ps at SS, hold
+6.23 ps at FF), goals 8 of 8 (cells_added, cells_removed, cells_moved, cells_resized 0; nets_rerouted 350, at most
350), frozen, equiv, bench, coverage, mutants, gatesim (24 of 24), drc, lvs, clocks, ir and power; power 114.62 mW,
wire 629,671 um. The routing item failed on the router's own rules:

.. code-block:: text

   fail rules/Metal_Spacing/M6: 4 violations
     clock_tap_west_south_out and meco_spare_07_02_nor2_3 at (150.372, 42.416) and (150.375, 42.416) um
     clock_tap_west_south_out and net11667 at (153.233, 42.416) um
     clock_tap_west_south_out and net11668 at (131.028, 42.928) um

The tap net carries the clock trunk's non-default rule (double spacing on M6 and M7). In the window route it is an
unchanged net kept as an obstacle, and the router held only the default spacing to it. The own checks on this
database (``make meco-checks``, run with the chain's stamp taken as made) pass: SPARE-CELLS PASS (129 groups whole,
575 pins in use), BARRED-CELLS PASS (0 of 560,097), CLOCK-TREE PASS (335.5 ps, 59.6 ps), VT-SHARE PASS (21.81%).

The route now keeps the changed nets on M2 to M5 (``MECO_TOP_LAYER``), guides and router alike, below the trunk's
layers; the fan-out trees keep each new connection within 40 um.

The same derivation (try 3's avoid list, 350 nets, proved again at all 865 points) was routed once more with the
guides on M2 to M5 (76663a6, in a build folder of its own, then put in place of the first): 0 violations after
1,087 s, no antenna violation, 347 of 350 nets spliced, the GDS merge joined no path. The router still left the
guides for ten short M6 segments (none on M7), against 183 M6 and M7 wire segments in the first route. A partial
sign-off of that database (``signoff run signoff/compositor_meco.toml --only routing,frozen,goals --out
build/signoff/meco_m5``, 9 minutes) passed routing (6 of 6: 0 rule violations, 0 shorts, 0 opens) and frozen (6 of
6), and the goals cells_added, cells_removed, cells_moved, cells_resized (0) and nets_rerouted (350, at most 350);
the goals bench_line_cycles and die_area_um2 report an error there because a partial run measures neither. The
whole sign-off of this database was not run in this session, so the metal-only ECO is not signed off.
