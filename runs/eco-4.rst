eco-4: the split ECO with short path ends removed, and its sign-off
===================================================================

Third attempt at the ECO's slew miss, continuing eco-3. scripts/wire_ends.py was written for the 20 pieces of M2
that eco-3's GDS lacked: where the router ended a path with a segment of a few nanometres and zero extension, it
removes the point between that segment and its neighbour, and checks net by net that the metal (segments and via
pads) stays the same. On eco-3's final routed database it removed 31 points on 30 nets. Streamed again, the GDS
merge's log had no "Joining path" warning (eco-3's had 20).

- eco-4 is eco-3's database with that step applied after the swaps, filled and streamed again (build folder
  ``eco4``). Its sign-off ran on it at 6 cores from 03:57 UTC.
- eco-4r is ``make kit-eco-checks`` with the scripts of b09a197, the whole ECO from the frozen database of release-1
  at 8 threads (03:57 to 04:46 UTC): the router again had 22,789 violations in its first pass and none at the end,
  the swaps were eco-3's, the step removed the same 31 points, and its ``6_final.def`` is byte for byte eco-4's.
  Own checks: ``BARRED-CELLS PASS``, ``CLOCK-TREE PASS`` (insertion 344.3 ps, skew 69.1 ps), ``VT-SHARE PASS``
  (SLVT 21.57% of 89,178 cells).

``signoff run signoff/compositor_eco.toml`` on eco-4 (pending list empty, since the split mends the slew):

- passed: size, structure, design, bench, placement, equiv, coverage, frozen (6 of 6: ports, pins, pin order,
  outline, placement and logic), lvs (7 of 7, gds/wires among them), crossings, grid, macros, parasitics,
  electrical (13 of 13: no slew, capacitance or fanout miss at any corner), slack (36 of 36), corners, power,
  exceptions, constrained, clocks, sdc, ir, rtl (7 of 7), gatesim (24 of 24), mutants, goals (cells moved 0,
  removed 0). Verdict ``SIGNOFF FAIL``, 26 checks passed.
- figures: setup WNS +10.9 ps (SS), hold WNS +5.2 ps (FF), power 112.6 mW, IR drop 1.98%, clock-pin slew 48.9 ps;
  cells added 1 (the split buffer), resized 52 (44 clock gates, 7 setup, 1 hold swap), moved 0, removed 0; nets
  rerouted 70,612. The run's ``--record`` rows were not kept in runs/signoff.csv, since the ECO adopted is not this
  one.
- **routing failed** (5 of 21 items): the technology LEF's rules break in 38,092 places, 31,133 of them minimum
  area on M2, 6,946 corner spacing on M2 to M7, and a few end-of-line and spacing items on M3 and M4.
- **drc failed** (3 of 7 items), in the 113 of 561 windows that the deck sampled: 26,909 V1 enclosures by M2, 1,959
  and 271 corner-to-corner spacings on M3 and M2, 11 V1 spacings; stock blocks have none of these.

The router reported no violation, yet the database holds none of the patch rectangles that the frozen flow's route
has: decoding every wire, the frozen ``5_2_route.odb`` has 146,452 rectangles and the split's database 0. Minimum area
and via enclosure on M2 are what such patches mend. A probe (drt-1) prepared the split database the same way (the
split, the incremental global route, every signal wire removed), wrote it, and routed it in an OpenROAD session that
did nothing but read it, call ``detailed_route`` and write it: the router went through the same violation counts
(22,789, 2,240, ..., 0), and the database held 146,612 patch rectangles. A second probe (rcx-1) read that database,
ran ``extract_parasitics`` with the update's rules and wrote it again: it then held none. The split's session extracts
after routing for its slew report and wrote the database after that, which is how eco-3's and eco-4's route lost its
patches. A third session (eco-5, flow/eco.mk with the route moved to scripts/eco_route.tcl but still writing after its
extraction) confirmed it with 0 rectangles and was stopped; eco_route.tcl now writes the database before it extracts.

The split is therefore left off in flow/eco.mk (``KIT_ECO_SPLIT = 0``), the ECO keeps the frozen wires, and the slew
miss goes back on the pending list with the three attempts. Two own checks were seen to fail on bad inputs here: the
finishing step's test for joined paths on eco-3's merge log, and wire_ends.py's metal check, which stopped the script
twice while it was written (a point where a path turned back, and a middle point whose extension reached past the
path's end).