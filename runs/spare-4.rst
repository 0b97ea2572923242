spare-4: the spare-cell base on a new machine, with guarded input hold and a repeated hold ECO; its kit-update ECO and a metal-only route trial
===========================================================================================================================================

The flow of d685b96 to d0dcc6d on the dev build at the pinned 8 flow threads, from an empty build folder on a new
machine: synthesis to the clock tree took 20 minutes (19:13 to 19:33 UTC). The sign-off ran in the dev worktree,
which does not sit beside the lock, so the lock item reads N/A; the lock files are main's, unchanged. This is not a
release run.

What changed against run spare-3
--------------------------------

- Global route (d685b96, e4a248d): paths from input ports are repaired as if every input's minimum delay were
  ``INPUT_HOLD_GUARD_PS`` = 15 ps earlier. The hook writes a copy of the SDC with the seven ``-min 0`` input delays
  at ``-min -15``, reads it for the repair and reads the SDC again afterwards. The first try stopped when the SDC was
  read the second time: the port-delay procedures' record of ports with a reference pin outlived ``clear_sta``
  (``cmd_valid already has an input delay with a reference pin``); the record is now emptied with the timer. A
  scratch session on the tree database showed the guard: ``axi_rdata[5]`` to ``u_axi_read_port/beat[9]`` read
  -39.66 ps before, -54.66 ps with the guarded copy and -39.66 ps again after.
- The hold ECO aims at 7 ps (``ECO_HOLD_MARGIN_PS``, ``KIT_ECO_HOLD_MARGIN_PS``; 6 before).
- The hold ECO lists the endpoints under the margin again after each pass of swaps, up to ``ECO_HOLD_PASSES`` = 4
  (d0dcc6d). With one pass, the first frozen ECO of this run ended at +6.1 ps by its own summary.
- The kit-update ECO's slew step runs at the fast and at the slow corner (90d77a2).
- The metal-only route lays each changed net's guide box as tiles of 8 gcells (27ae624).

Global route and route
----------------------

.. code-block:: text

   Clock detours on global route, round 1: 5 of 1335 leaf nets
   Branch balance on global route: 314 delay cells added and 224 taken off, 2159 in the tree
   Input hold guard: 7 minimum input delays 15 ps earlier for the repair
   repair_design: 408 slew violations, 1043 buffers in 395 nets
   Scan input delay cells: 32 port buffers and delay cells are HB4xp67_ASAP7_75t_R after repair
   Input hold guard: the SDC is read again; worst hold slack 10.01 ps
   worst slack max -13.75   (the scan chain heads timed from scan_in at clk_core, as in spare-3)
   worst slack min 8.41
   global route 36 min 16 s; detailed route 29 min 0 s, 0 violations, 625,238 um of wire

The hold repair's last line reads ``Inserted 8 hold buffers`` while its progress table had counted up to 1,180; the
finished database holds 1,217 HB cells.

Hold ECO on the routed database (flow timing, one corner a session): setup swaps 6 (slow corner 9.3 to 15.4 ps);
fast corner -3.7 ps before, 54 endpoints under 7 ps in the first pass, 2 in the second and 1 in the third, 67 swaps,
summary ``after fast hold 6.1 ps``; typical +14.0 ps and slow +23.2 ps needed none. A scratch session on the
routed database with the ECO's parasitics at the fast corner read the worst hold path at +7.0 ps
(``u_lane_1/u_line_buffer/position_valid`` to ``u_fetch_scheduler/queue_kind[2][26]`` SI) and clk_noc's at +7.17 ps
(``axi_rdata[238]`` to ``u_axi_read_port/beat[242]``, which is clocked 35.6 ps after the port delays' reference).

Frozen base: sign-off
---------------------

``SIGNOFF PASS compositor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.

.. code-block:: text

   setup  +15.4 ps (SS)            hold  +7.0 ps (FF), +14.0 ps (TT), +23.2 ps (SS)
   port skew 29.9 ps               clock skew 62.5 ps        clock-pin slew at TT 46.0 ps
   placed cells 88,027, cell area 12,685 um2, wire 625,239 um, power at TT 114.05 mW
   IR drop VDD 1.75%, VSS 1.40%

Hold now clears release 1.1's +6.1 ps. Port skew (29.9 ps against 1.1's 17.0 ps on clk_noc) and clock skew (62.5 ps
against 52.1 ps) stay worse than 1.1's; both are within their limits. The clk_noc branches' means spread over 181 to
223 ps after the global-route balance, whose delay cell is about 26 ps a step, and the ``beat`` registers sit at the
late end.

Kit-update ECO
--------------

.. code-block:: text

   barred instances before: 0
   clock gates to swap faster: 16
   pins over 310 ps at the fast corner: 0, drivers to swap faster: 0
   pins over 310 ps at the slow corner: 4, drivers to swap faster: 0
     u_fetch_scheduler/_13313_/B at 330.09 ps: driver u_fetch_scheduler/beat_data[113]$_DFF_P_ (SDFHx1_ASAP7_75t_L) has no faster flavour
   setup swaps: 11, slow corner 2.3 to 10.7 ps (the one path left under 12 ps is a scan chain head timed from scan_in)
   fast corner hold 6.6 to 7.3 ps in two passes, 2 swaps

The slow-corner step now sees the pin that failed run spare-3's ECO sign-off, but its driver is a flip-flop, which
the update bars from SLVT, so a flavour swap cannot mend it. The net is 92 um of wire (72 um of half-perimeter,
22.7 fF) from ``u_fetch_scheduler/beat_data[113]`` to ``u_fetch_scheduler/_13313_``: 303.7 ps at the slow corner on
the frozen database, 330.1 ps under the update, 193 ps with placement parasitics at global route, where the repair
left it alone. The ECO database was not signed off; its electrical item would fail on that pin as in spare-3. The
base is changed for it in run spare-5.

Metal-only route trial
----------------------

On the frozen routed database (its kit-update ECO differs only by flavour swaps, which move no pin), ``make
meco-route`` with ``MECO_INPUT_DB`` at the frozen database: the derivation again changes 139 nets (the committed bound
matches). With tiled guides (``guides: 6169 tiles of up to 8 x 8 gcells on 6 layers``) the router passed the
guide-tile passes at a peak of 8.2 GB, where spare-3's route had stopped, but two shorts on M2 stayed from the fifth
pass to the sixteenth. The seventeenth pass rips up every net (the router's strategy table), and it broke nets
that are not among the changed ones (``checkConnectivity break, net u_packet_decoder/word[10]`` and five more;
``DRT-0206``), so the window route now ends before that pass (``MECO_DROUTE_END_ITER = 16``; the router runs passes 0 to that number).

A second try ending after pass 5 (``MECO_DROUTE_END_ITER=5`` on the command line, 924 s of routing) wrote the
router's report of the two that stay:

.. code-block:: text

   router violations left: 2, of which 0 involve no changed net
   violation type: Short
     srcs: net:u_lane_0/u_seam_blender/g_channel\[2\].u_channel/_0010_ net:meco_spare_02_01_nand2_0
     bbox = (49.7830, 29.3760) - (49.8830, 29.3940) on Layer M2
   violation type: Short
     srcs: net:u_lane_0/u_seam_blender/g_channel\[2\].u_channel/_0022_ net:meco_spare_02_01_nor2_1
     bbox = (50.1070, 29.1960) - (50.1710, 29.2140) on Layer M2

Both are the output of a spare gate of group 02_01, newly joined to a net, against the M2 wire of a net that is
not changed and so has no guide: the base routed those nets over the open spare outputs, and the window route can
neither move them nor reach the outputs past them. The derivation should pick spares whose output can be reached,
or the route should let such a neighbour move, which counts it among the rerouted nets. Not yet changed; the
metal-only ECO has no routed database from this run.
