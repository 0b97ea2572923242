release-2: make signoff from a clean clone of fc7415a (release 1.0)
===================================================================

``make signoff`` in a fresh clone of fc7415a with an empty build folder, at the pinned 8 flow threads and 7 sign-off
cores, on a newly set-up machine, from 14:59 to 17:44 UTC (2 hours 45 minutes). Its first 10 minutes ran beside CI
(run ci-13, niced); nothing else ran beside it. ``make`` ended with exit code 0. The run's excerpts are
runs/excerpts/release-2_frozen.txt and runs/excerpts/release-2_eco.txt (``make report-excerpts RUN=release-2``), and
runs/signoff.csv holds the figures that both sign-offs recorded (``--record``).

This run is release 1.0: both databases are signed off.

Frozen database
---------------

The flow reached the routed database at 16:03 (detailed route about 25 minutes) and the finished database a few
minutes later; the sign-off ran from then to 16:52. Every figure equals release-1's (3aaa4e3) and signoff-4's
(a875a2f), run on two earlier machines.

- ``signoff run signoff/compositor.toml``: **SIGNOFF PASS**, 27 checks pass; not applicable: lock (no lock in a
  clone), frozen (the configuration freezes nothing), antenna, rebuilt, levels, faults, record.
- Setup WNS +15.2 ps (func, SS), +211.4 ps (TT), +253.2 ps (FF); hold WNS +20.2 ps (SS), +10.9 ps (TT), +4.1 ps (FF);
  TNS 0. Worst slew 0.316 ns at FF, a return-FIFO gate clone's SE pin. Power 112.1 mW at TT on the workload, 74.0 mW
  of it in the SRAMs. IR drop 1.97% on VDD and 1.60% on VSS. Router violations 0, DRC 0 beyond the stock markers,
  LVS clean. Wire length 579,808 um.
- Own checks: ``CLOCK-TREE PASS`` (insertion 343.3 ps, skew 73.4 ps over 10,416 flip-flops and 12 SRAM clock pins),
  ``SCAN-SHIFT PASS`` (16 chains of 801 to 808), ``FOUR-STATE PASS``, ``CHECK-FLOORPLAN PASS``, ``VT-SHARE PASS``
  (SLVT 21.52% of 89,177 cells); each self-test failed its planted fault.

ECO database (kit update with the split of the slew-limited net)
----------------------------------------------------------------

The ECO started from the frozen routed database beside the frozen sign-off, as eco-6 did on release-1's, and its
reports equal eco-6's:

- barred instances before 0, replaced 0, after 0;
- split: before, 18 pins over 310 ps at the fast corner on net17219 (driver wire17220, 44 sinks, farthest 116.5 um),
  worst 331.0 ps; one BUFx6f_ASAP7_75t_L (eco_split_118182) in place of five fillers takes the 19 sinks beyond
  58.3 um; 91,030 signal wires removed and 91,032 nets routed again in detail (route session 24 min 55 s, router
  21 min 7 s, split database written at 16:34); no router violation, antenna round, unrouted net or illegal
  placement left; after, no pin over 310 ps;
- 44 clock gates made faster, no slew swap (no pin left over 310 ps), 7 setup swaps, and 1 hold swap at the fast
  corner and none at the typical or slow corner (52 flavour swaps in all);
- wire_ends.py: 18 points removed on 17 nets, 2 kept because the metal would change; the GDS merge log has no
  ``Joining path`` line. The finished database was written at 16:45.

``signoff run signoff/compositor_eco.toml``: **SIGNOFF PASS**, 28 checks pass (frozen, rtl, routing, drc, lvs,
electrical, slack and goals among them); not applicable: lock, antenna, rebuilt, levels, faults, record. The rtl
item passed in 1,133 s. signoff/pending was empty.

- Frozen check: ports, pins, pin order, outline, placement and logic 0 changes; cells added 1, removed 0, resized
  52, moved 0; nets rerouted 36,737 (the sign-off's count). Goals: cells moved 0, cells removed 0.
- Setup WNS +10.9 ps (func, SS), +209.2 ps (TT), +252.1 ps (FF); hold WNS +22.2 ps (SS), +12.6 ps (TT), +5.2 ps (FF);
  TNS 0. Worst slew 0.3026 ns at SS (an input buffer, input205/A); at FF 0.2558 ns on the split net's gate clones
  (0.3298 ns in release-1's ECO without the split). Clock-pin slew at TT 48.9 ps; clk_core port skew 16.7 ps.
- Power 112.6 mW; IR drop 1.98% on VDD and 1.61% on VSS; wire length 579,881 um; wire capacitance 102.8 pF with the
  update's rules (94.2 pF frozen).
- Own checks: ``BARRED-CELLS PASS`` (no barred instance), ``CLOCK-TREE PASS`` (insertion 344.3 ps, skew 69.1 ps),
  ``VT-SHARE PASS`` (SLVT 21.57% of 89,178 logic cells); the barred count's self-test failed its planted
  INVxp33_ASAP7_75t_R, a missing listing and a listing cut short.

Hand-off
--------

``make handoff`` wrote the views of both databases, each corner in a session of its own. Clock latency at the
registers (minimum / mean / maximum, ps; 10,428 clk_core and 2,424 clk_noc sinks):

========  ======================  ======================  ======================  ======================
corner    clk_core, frozen        clk_noc, frozen         clk_core, ECO           clk_noc, ECO
========  ======================  ======================  ======================  ======================
slow      259.3 / 294.2 / 332.7   162.6 / 192.0 / 211.8   264.5 / 299.3 / 333.6   166.3 / 195.8 / 215.2
typical   209.3 / 235.0 / 273.9   131.4 / 152.5 / 168.5   212.9 / 239.1 / 276.1   134.3 / 155.6 / 171.3
fast      182.8 / 204.0 / 244.3   115.7 / 132.1 / 146.3   185.8 / 207.5 / 247.2   118.3 / 134.8 / 150.4
========  ======================  ======================  ======================  ======================
