spare-3: the base with spare cells and two scan-in delay cells, its kit-update ECO and the metal-only ECO
=========================================================================================================

The flow of ca87b6b (base and kit-update ECO; global route as of c74509d) and fb3f8e5 (metal-only ECO) on the dev
build at the pinned 8 flow threads, from run spare-1's placement and clock tree, again from global route. Each database was judged by the sign-off in the dev worktree,
which does not sit beside the lock, so the lock item reads N/A here; the lock was compared with main's copy by
content and is unchanged.
This is not a release run.

Global route and route
----------------------

.. code-block:: text

   Scan input delay cells: 32 port buffers and delay cells are HB4xp67_ASAP7_75t_R after repair
   repair_timing setup: -169.7 ps at u_lane_0/u_line_buffer/a_read_inset$_SDFF_PP0_/SI to -13.6 ps
   [INFO RSZ-0032] Inserted 1097 hold buffers.
   worst slack max -13.75
   worst slack min 8.38
   detailed route: 0 violations, 624,951 um of wire, 25 min 37 s

The setup figure at global route is the scan chain heads: the flow times a path from scan_in at clk_core (1.1 GHz)
so that its hold is repaired, and two delay cells at the slow corner cost it 170 ps before repair. Routed, no scan
head was under the setup target. The setup ECO now lists such heads and leaves them, and never swaps the delay cells
faster: their data moves only in shift, at the 100 MHz test clock, which the sign-off's shift mode times (setup
+5.415 ns at SS in this run).

Routed, the setup session swapped 4 cells (slow corner 7.6 to 15.8 ps, target 15 ps) and the hold ECO 56 (fast
corner -3.9 to +0.2 ps by the flow's own timing), with no miss left under 0 ps.

Frozen base: sign-off
---------------------

``SIGNOFF PASS compositor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
(signoff/compositor.toml, 2,051 s at 7 jobs beside the kit-update ECO).

.. code-block:: text

   setup  func SS +15.8 ps   shift SS +5.415 ns
   hold   func FF  +0.2 ps   (axi_rdata[224] -> u_axi_read_port/beat[228]); clk_core worst +5.9 ps
   port skew  clk_core 15.2 ps (SS), clk_noc 29.6 ps (SS, u_axi_read_port/beat[238])
   clock-pin slew at TT 46.8 ps; clock skew 60.6 ps
   placed cells 87,929, cell area 12,675.0 um2, utilization 56.86%, wire 624,951 um, router violations 0
   power at TT 114.06 mW (73.95 mW of it the SRAMs' figure); IR drop 1.75%; DRC 0 beyond stock

Every item passes its locked limit, but hold at the fast corner, +0.2 ps, is far under the +6.1 ps that release 1.2
holds itself to (release 1.1's margin, for the 4 to 6 ps that flat chip timing has cost), and port skew and clock
skew are worse than 1.1's (10.1 / 17.0 ps and 52.1 ps). The worst hold paths are AXI read-data inputs to the
``beat`` registers: the port delays count from clk_noc's mean arrival (128 ps at FF), the ``beat`` registers sit
behind the clone gate ``u_axi_read_port/u_beat_gate/u_icg_clone_26`` and are clocked 24 ps after it, and the path is
one input buffer. The hold ECO's flavour swaps (``input170``, ``input181``, ``place11154``, ...) brought them from
below 0 to +0.2 to +5.9 ps and could go no further. The same late ``beat`` registers set clk_noc's port skew.

Spare cells on the routed base (``make spare-check``):

.. code-block:: text

   groups 129, spare cells 2322 (1935 gates, 129 flops, 258 ties) of 87929 placed cells (2.64%), 238.9 um2 of
     12675.0 um2 cell area (1.88%)
   readiness: 237 windows of 40 x 40 um in the logic area (rows over 50%, 10 um steps); fewest spare gates 30 at
     (2, 92) um, fewest spare flops 2 at (2, 92) um; 231 of 237 windows hold at least 30 gates and 4 flops
   reach: every logic cell has a spare group centre within 13.1 um (farthest at (306.3, 20.1) um; aim 15 um)
   SPARE-CELLS PASS: 129 groups whole, 2322 spare cells with their masters, none in use

Own clock-tree check: ``CLOCK-TREE PASS: insertion delay 335.9 ps, skew 63.5 ps over 10525 flip-flops and 12 SRAM
clock pins`` (1.1: 337.4 ps and 52.1 ps).

Kit-update ECO
--------------

Flavour swaps only, as in 1.1: 0 barred cells, 15 clock gates made SLVT, 0 slew drivers, 7 setup swaps (slow corner
8.8 to 12.5 ps, target 12 ps), 1 hold swap (fast corner +1.6 ps by the flow's timing); 23 cells resized in all.

Kit-update ECO: sign-off
------------------------

``SIGNOFF FAIL compositor_eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna,
rebuilt, levels, faults, record``. The frozen item (6 items) and the goals (6 items: nets_rerouted, cells_moved and
cells_removed at 0 among them) pass, with setup +12.5 ps at SS and hold +1.6 ps at FF (under the +6.4 ps kept from
1.1), power 114.58 mW. The failed item:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_fetch_scheduler/_13313_/B 0.3301 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst u_fetch_scheduler/_13313_/B 0.3301 ns (at most 0.32)

The same pin reads 0.3037 ns on the frozen database. The ECO's slew step looks for pins over 310 ps at the fast
corner only (``pins over 310 ps at the fast corner: 0``), so it swapped no driver for a pin that the update's
extraction takes over the limit at the slow corner. The step needs to look at the slow corner too; not yet changed.

Own checks on the ECO database all pass: ``BARRED-CELLS PASS: no barred instance among 557030``, ``CLOCK-TREE PASS:
insertion delay 342.5 ps, skew 64.4 ps``, ``VT-SHARE PASS: SLVT is 21.92% of 87929 logic cells``, ``SPARE-CELLS
PASS: 129 groups whole, 2322 spare cells with their masters, none in use``.

Metal-only ECO
--------------

``make meco-derive`` on the kit-update database (run before the ECO's sign-off had ended):

.. code-block:: text

   proved: the database equals the base RTL at all 865 points
   proved: 840 points keep their function; 25 differ on simulated inputs
   mapped as cone: 41 cells, weighted 49.3 (AOI21x1_ASAP7_75t_L 23, INVx1_ASAP7_75t_L 2, NAND2x1_ASAP7_75t_L 6,
     NOR2x1_ASAP7_75t_L 6, OAI21x1_ASAP7_75t_L 4)
   proved: the edited database model equals the patched RTL at all 865 points
   spare groups used: 23
   nets whose pin list changes: 139

It stopped on the committed bound of 0 (``bounds nets_rerouted at 0, but the edit script changes 139 nets``) as
meant; ``make meco-bound`` wrote 139 and it was committed (fb3f8e5). The 22 gaze registers each need an AOI21, and a
group has one, so the spares are up to 51 um from where the logic is wanted.

The window route (136 of the 139 nets; window 24.5 to 210.3 um by 4.6 to 89.5 um) did not finish:

- first try: the router process was killed by the kernel for memory (23.6 GB resident) in its third pass, while
  the ECO's sign-off and a CI run shared the machine;
- second try, beside the ECO's sign-off only: the router stopped at the same pass, ``Start 3rd guides tiles iteration``,
  with ``Error: meco_route.tcl, 130 vector<bool>::_M_fill_insert`` (a failed allocation), after falling from 1,217
  to 28 and 3 violations.

A trial of the same chain on run spare-2's kit-update database, with the same four-gcell guides, routed all 136
nets with 0 violations in 1,362 s and its wires were copied back (``wires copied into the edited database: 136 of
139 changed nets``); there its flow timing read setup +11.7 ps at SS and hold -2.3 ps at FF on clk_core (the base's
scan-head miss of spare-2 was still in it). A third try, alone on the machine, with three-gcell guides
(``MECO_GUIDE_GCELLS=3`` on the command line) fell from 1,245 to 31 and 6 violations and stopped the same way at the
same pass. The failure follows this database, not the load; its cause is not traced. The metal-only ECO has no
routed database and no sign-off from this run.

What this run shows
-------------------

The base, its kit-update ECO and the metal-only ECO's derivation run end to end on a base with spares, and the
frozen database signs off. Release 1.2 is not made: the frozen base's hold at FF (+0.2 ps) is under the +6.1 ps
kept from 1.1, the kit-update ECO fails one slow-corner slew and holds +1.6 ps, and the metal-only route stops in
the router. Both sign-offs wrote their figures over runs/signoff.csv (``--record``); that file was put back to
release-4's, the release's record.
