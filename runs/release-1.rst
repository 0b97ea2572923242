release-1: make signoff from a clean clone of 3aaa4e3
======================================================

``make signoff`` in a fresh clone of 3aaa4e3 with an empty build folder, at the pinned 8 flow threads, on a newly
set-up machine, from 00:57 to 03:22 UTC (2 hours 25 minutes). The first 10 minutes ran beside CI (run ci-9), and
from 02:25 the kit-update ECO trial eco-3 ran beside it. The run's excerpts are runs/excerpts/release-1_frozen.txt
and runs/excerpts/release-1_eco.txt (``make report-excerpts RUN=release-1``). ``make`` ended with exit code 2,
because the ECO's sign-off failed.

Frozen database
---------------

The flow reached the routed database at 01:51 (detailed route 24 minutes) and the finished database at about 02:00.
Every figure equals signoff-4's, run on a875a2f on the earlier machine: the flow is repeatable at the pinned thread
count across the two machines.

- ``signoff run signoff/compositor.toml``: **SIGNOFF PASS**, 27 checks pass, not applicable: lock (no lock in a
  clone), frozen (the configuration freezes nothing), antenna, rebuilt, levels, faults, record.
- Setup WNS +15.2 ps (func, SS), +211.4 ps (TT), +253.2 ps (FF); hold WNS +20.2 ps (SS), +10.9 ps (TT), +4.1 ps (FF);
  TNS 0. Power 112.1 mW at TT on the workload, 74.0 mW of it in the SRAMs. IR drop 1.97% on VDD and 1.60% on VSS.
  Router violations 0, DRC 0 beyond the stock markers, LVS clean.
- Own checks: ``CLOCK-TREE PASS`` (insertion 343.3 ps, skew 73.4 ps over 10,416 flip-flops and 12 SRAM clock pins),
  ``SCAN-SHIFT PASS`` (16 chains of 801 to 808), ``FOUR-STATE PASS``, ``CHECK-FLOORPLAN PASS``, ``VT-SHARE PASS``
  (SLVT 21.52% of 89,177 cells), and the self-tests of each fail their planted faults.
- Hand-off views of the frozen database written (``make handoff``), with the clock latency at the registers:

  ========  ================================  ================================
  corner    clk_core min / mean / max (ps)    clk_noc min / mean / max (ps)
  ========  ================================  ================================
  slow      259.3 / 294.2 / 332.7             162.6 / 192.0 / 211.8
  typical   209.3 / 235.0 / 273.9             131.4 / 152.5 / 168.5
  fast      182.8 / 204.0 / 244.3             115.7 / 132.1 / 146.3
  ========  ================================  ================================

ECO database (the ECO of 3aaa4e3: flavour swaps only)
-----------------------------------------------------

The ECO made the same 59 swaps as eco-2 and gave the same figures: no barred instance, insertion 345.5 ps and skew
70.0 ps (``CLOCK-TREE PASS``), SLVT 21.58% (``VT-SHARE PASS``), ``BARRED-CELLS PASS``; setup +10.7 ps at SS, hold
+6.0 ps at FF, IR drop 1.98%, power 112.6 mW. Its hand-off views were written.

``signoff run signoff/compositor_eco.toml``: **SIGNOFF FAIL**, 26 checks pass; open: electrical (the 13 SE pins at
0.3298 ns at FF, on the pending list); failed: rtl. The rtl item took 3,572 s and reported 3,724 of 12,856 registers
unmatched or differing from the RTL, 11 SRAM inputs among them. Equivalence with the synthesised netlist (equiv)
passed in the same run, and the frozen database's rtl item, on the same RTL, passed beside it (1,717 s). The machine
then ran both sign-offs at 12 cores each beside the ECO's router trial, a load average of about 23 on 15 cores.

Run **rel1-eco-rtl** repeated only that item on the same ECO database, run alone at 2 cores from 03:29 UTC
(``signoff run signoff/compositor_eco.toml --only rtl``): the item passed in 6 minutes. So the failure belongs to the
loaded run and not to the database; its cause inside the check was not looked into. ``make signoff`` now runs two
lines side by side and no more, at 7 sign-off cores (Makefile).

This run is not the release: its ECO sign-off failed. The split of the slew-limited net tried after it (eco-3,
eco-4) is left off, so the ECO of the current configuration is this run's.

Run **rel1-eco-final** signed off this run's ECO database again with the configuration and pending list of
dd999d9 (``signoff run signoff/compositor_eco.toml -j 7``, 05:12 to 06:09 UTC, beside the 8-thread probe drt-1 and
then the ECO trial eco-5): **SIGNOFF OPEN**, 28 checks pass, rtl among them (7 of 7, 2,283 s), routing 6 of 6, drc
3 of 3, gatesim 24 of 24, goals 5 of 5 (cells added, removed and moved 0, resized 59, nets rerouted 0); open:
electrical, the slew miss on the pending list. This is the ECO database's state: every check but the pending one
passes.
