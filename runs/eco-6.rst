Run eco-6: split ECO with the route written before extraction
==============================================================

Date 2026-12-22. Configuration: b92bea6 with ``KIT_ECO_SPLIT=1`` on make's command line, on release-1's frozen
routed database (``make kit-eco-finish KIT_ECO_SPLIT=1 ECO_FROZEN_BUILD=<release-1 build>``), 8 flow threads.

Split and route (scripts/eco_split.tcl, then scripts/eco_route.tcl in a session of its own, which writes the
database before it extracts), from reports/kit_eco_split.rpt:

- before: 18 pins over 310 ps at the fast corner on one net (net17219, driver wire17220, 44 sinks, farthest
  116.5 um), worst 331.0 ps;
- one BUFx6f_ASAP7_75t_L (eco_split_118182) in place of five fillers takes the 19 sinks beyond 58.3 um;
- 91,030 signal wires removed, 91,032 nets routed again in detail (24 min 48 s elapsed); violations by pass 22,789,
  2,240, 1,104, 27, then 1, 1 and 0; no antenna repair needed; no unrouted net; placement legal;
- after: no pin over 310 ps at the fast corner.

The routed database (eco_split.odb) holds 146,612 patch rectangles (counted with odb's wire decoder), as many as the
route-only session of probe drt-1, against none in eco-4's. The write before extraction is therefore what eco-4
lacked.

scripts/wire_ends.py then stopped at its first point: the Python binding of odb's wire decoder cannot return a
rectangle (its getRect takes four int references), which eco-4's database, having none, never asked for. The script
now reads the rectangles' offsets from the wire's raw stream and checks that each net keeps them. Its metal check
then stopped it on ``u_axi_read_port/beat\[143\]``: the end point of a two-point path whose metal no other path's
extension covers would have been removed. The script now keeps such a point (reported as kept) and removes the
rest: 18 points on 17 nets removed, 2 kept (``beat\[143\]`` and ``u_line_config/_1440_``).

With that script (committed in c548d78), the ECO's swaps and the finishing steps then ran
(``make kit-eco-finish``, 2 min 8 s from the routed database): fill, final report and GDS merge passed, and the
merge log has no ``Joining path`` line, so the two kept points were not joined by KLayout's DEF reader.

``signoff run signoff/compositor_eco.toml --only routing -j 4`` on this database (folder eco6-routing) gave
``PASS routing, 6 of 6 items passed, 390 s`` (note: nets with a non-default rule were held to the LEF's spacing, not
to that rule's); eco-4's database had failed the same item with 38,092 breaks. Wire length 579,880 um.

The ECO's own checks and the rest of its sign-off were not run on this database, whose build folder was lost with
the machine. The split was then turned on (fc7415a), and run release-2 rebuilt the same ECO from a clean clone, with
the same split, route and wire_ends reports, and signed it off: ``SIGNOFF PASS`` with 28 checks, and its own checks
passed (runs/release-2.rst).
