eco-3: the kit-update ECO with the slew-limited net split and routed again
==========================================================================

Second attempt at the ECO's slew miss (the first, eco-2, made the net's driver faster and took off 1.2 ps).
``make kit-eco-checks`` with the scripts of 6722c27, on the frozen routed database of run release-1 (the same
database as signoff-4's), in its own build folder at the pinned 8 threads, from 02:25 to 03:28 UTC beside
release-1's sign-off runs.

The split (``7_1_eco_split``, scripts/eco_split.tcl, 46 minutes):

- At the fast corner with the update's extraction, 18 pins were over 310 ps, all on one net (``net17219``, driven by
  ``wire17220``, a BUFx24 at (202.912, 146.205) um), worst 331.0 ps. Of its 44 sinks, the farthest lies 116.5 um
  away; the 19 beyond 58.3 um moved to a new BUFx6f_ASAP7_75t_L, ``eco_split_118182``, placed at (307.368, 153.090)
  um (orientation MX) in place of five filler cells (``FILLER_559_5652`` to ``FILLER_559_5660``), next to their
  centroid at (303.009, 153.039) um. Its output net is ``eco_split_1_net18181``.
- All 91,030 signal wires were removed and the block routed again in detail from the kept global route, with the new
  net's guides from an incremental global route. The router ended with 0 violations (first pass 22,789, the last
  iterations 27, 1, 1, 0), no antenna violation and no antenna repair round, no unrouted net, and a legal placement.
- After it, no pin was over 310 ps at the fast corner.

The rest of the ECO then ran as before on the new route: 44 clock gates made SLVT (registers up to 349.5 ps), no slew
driver to swap, 7 setup swaps (slow-corner setup -0.5 ps before, +10.9 ps after), 1 hold swap at the fast corner
(+4.1 ps to +5.2 ps), none at the typical and slow corners (hold +12.6 ps and +22.2 ps). Own checks:
``BARRED-CELLS PASS``, ``CLOCK-TREE PASS`` (insertion 344.3 ps, skew 69.1 ps, from 345.5 ps and 70.0 ps on eco-2's
database), ``VT-SHARE PASS`` (SLVT 21.57% of 89,178 cells).

Its sign-off (``signoff run signoff/compositor_eco.toml`` on this database, 8 cores) was stopped after 22 checks, at
03:57, to give the machine to eco-4; the checks left out then (routing, antenna, drc, rtl, gatesim, mutants, goals)
ran on eco-4's database, whose metal is this one's.

- passed: size, structure, design, bench, equiv, coverage, grid, frozen (ports, pins, pin order, outline, placement
  and logic; the five replaced fillers are not counted), placement, crossings, macros, parasitics, slack (36 of 36),
  power, corners, ir, exceptions, constrained, clocks, sdc.
- electrical: every slew, capacitance and fanout item passes; the item that failed says that nothing fails under the
  pending row of the slew miss any more, which is to be removed.
- **lvs failed** on gds/wires: 20 wires of the database on M2 are missing from the GDS (at 272.454, 10.917 um and 19
  more places). The GDS merge's log has a KLayout warning for each, "Joining path (or parts of it) because of
  short-edged begin or end segments": the router ended those paths with a segment a few nanometres long and an
  extension of zero, which KLayout's DEF reader joins into the segment before it, so the GDS loses the 6 nm that the
  earlier point's extension drew. The frozen route has no such warning; its route has about 146,000 patch rectangles
  where this one has none.
