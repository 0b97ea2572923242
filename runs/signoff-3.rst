signoff-3: make signoff from a clean build, with the frozen outline
===================================================================

``make signoff`` rebuilt the design from an empty build folder at 8 flow threads (flow d55c93d, RTL 6d6eb18, the frozen
outline pinned): synthesis 12:26, routed and streamed by 15:10. Its whole ``signoff run`` was replaced, as it started,
by the same command at ``-j 12`` with ``--record`` (configuration a72e8d7, which feeds the IR check from the whole pad
footprint), and took 54 minutes. The own checks ran beside it from the same make. ``make signoff`` now runs the
sign-off at ``-j 12`` by default (``SIGNOFF_JOBS``).

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 906 s
         fail slew/func/SS: 3 pins over; worst clock_branch_135/A 0.3409 ns (at most 0.32), clock_branch_136/A 0.3406 ns
         (the same three pins in both modes at every corner, up to 0.3487 ns at FF)
   FAIL  clocks       13 of 16 items passed, 1809 s
         fail port_skew/func/SS/clk_noc: 0.089518 ns (at most 0.0625), u_axi_read_port/beat[64]$_DFF_P_/CLK at 0.3002,
         mean 0.2107; 10 of 310 port registers over   (TT 0.0945, FF 0.0992)
   PASS  lock, size, design, structure, placement, bench, coverage, crossings, equiv, grid, lvs, parasitics, slack,
         corners, macros, power, exceptions, constrained, sdc, rtl, ir, routing, drc, mutants, gatesim, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL compositor (not signed off): 26 passed; failed: clocks, electrical

The verdict is ``SIGNOFF FAIL``. The two failing checks were not on the pending list when the run started; they are
listed there now with their figures, beside the own clock-tree check's row. ``signoff run --only clocks,electrical``
on the same database with the rows of 55c96c7 (``--out build/signoff/pending-check``, -j 4) reads both ``OPEN``.

The flow
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis (6 min)
     - 80,038 cells, 12,856 registers
   * - floorplan, scan swap, placement and chain stitch (17 min)
     - die 327.456 x 166.320 um, core 323.136 x 162.000 um (the frozen outline); 54.1% at the floorplan
   * - clock tree (12 min)
     - 20 split, 160 branch and 252 leaf buffers below the taps; 86 of the 88 gates split into 1,008 more clones
       (1,096 gate cells); hold repair +1.8% area
   * - global route (45 min)
     - overflow 0; repair at 30% slew margin buffered 377 nets (1,113 buffers, 387 violations found); setup from
       -46.3 ps to +0.1 ps at the flow's estimate; 634 hold buffers
   * - detailed route (63 min)
     - 13,955 violations after the first pass, 1,662 after the second, 0 at the end
   * - hold ECO (12 min, one session a corner)
     - fast corner +3.7 ps before, +4.4 ps after two VT swaps (``u_line_config/copy_next[277]``,
       ``g_entry[3].stored[249]`` to RVT); typical +11.9 ps and slow +21.2 ps untouched; slow setup +14.0 ps
   * - fill, final report, GDS (7 min)
     - 6_final.odb, .gds, .spef, .v

Timing
------

All slack items pass, so every total negative slack is 0. Worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +14.0
     - +21.2
   * - func
     - typical
     - +221.7
     - +11.9
   * - func
     - fast
     - +259.6
     - +4.4
   * - shift
     - slow
     - +5,402.7
     - +21.2
   * - shift
     - typical
     - +5,583.8
     - +11.9
   * - shift
     - fast
     - +5,664.4
     - +4.4

The worst setup path runs from lane 0's seam blender into the over-blender's first product stage; the worst hold at
the fast corner is the input ``cmd_data[18]`` into ``u_packet_decoder/word[18]``. The hold ECO's own figures equal the
sign-off's at every corner (fast +4.4, typical +11.9, slow +21.2 ps).

Clocks and electrical
---------------------

Clock-pin slew at the typical corner is 41.4 ps (limit 60), clk_core port skew 10.1 to 16.8 ps (limit 45.5). The
sign-off's mean clk_core latency is 262.9 ps at the slow corner and its skew over all clock pins 126.9 ps.

The three misses have one cause, traced in run cts-2: the tree grouped branch buffers by count alone and split groups
without a span, so a gate clone could hang on a branch buffer 37 um away, and split nets reached 159 um.

- ``clk_noc``: ``u_axi_read_port/beat[64]``'s gate clone at (86.8, 163.9) hangs on ``clock_branch_135`` at
  (124.1, 150.7), whose input ends a 42 um split net at 0.34 ns. Ten port registers arrive up to 99.2 ps from the mean
  (limit 62.5).
- Electrical: ``clock_branch_135/A``, ``clock_branch_136/A`` and one more branch input, 0.341 to 0.349 ns against
  0.32 ns. No data pin is over, so the slew margin at global route (a705818) holds.
- Own clock-tree check: the four registers of ``u_write_west``'s data-gate clone 14 arrive at 353 to 356 ps; every
  other register by 303.9 ps. Insertion 355.9 ps (limit 350), skew 100.7 ps (limit 80), from the earliest SRAM pin
  at 255.2 ps. The clone's clock pin sees 175 ps of slew at the end of a 37 um branch wire.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - IR drop (power.sources: 270 VDD and 243 VSS points under 21 and 18 pads)
     - VDD 1.86% (13.0 mV), VSS 1.34% (9.4 mV), with the locked 3.0 mW added to each SRAM's Liberty power
   * - power at the typical corner on the workload
     - 110.5 mW, of which 74.0 mW macro, 13.2 mW clock, 1.9 mW leakage
   * - cells
     - 80,038 synthesised, 89,058 placed (75,496 logic), 12,856 registers
   * - cell area, utilization
     - 12,758 um2 of cells, 16,854 um2 of SRAMs, 57.02% of the core
   * - wire, vias
     - 579,823 um (M2 158,494, M3 173,608, M4 112,317, M5 31,434, M6 97,204, M7 6,767), 881,244 vias; 0 router
       violations
   * - DRC
     - 0 beyond the 76,025 markers of the 16 rules that stock blocks break too (113 of 561 windows)
   * - rtl
     - every register matches its RTL bit; 9 of 40,462 compare points rest on 20,000 random cycles
   * - gate-level simulation
     - all 12 bench runs from four seeds pass on the synthesised and the final netlist
   * - coverage
     - 99.10% of lines (880 of 888), 98.88% of branches (352 of 356)
   * - mutants
     - 27 of 30 (90%, bar 85%), 14 of 20 in control logic (70%, bar 70%)
   * - bench
     - ``bench_line_cycles`` 2,048; the runs took 62 s in RTL, over the 40 s the sign-off suggests

Own checks on the same database (make signoff, the SLVT share rerun by hand after the clock-tree miss had stopped the
recipe; the Makefile now runs every own check):

- ``CLOCK-TREE FAIL``: insertion 355.9 ps, skew 100.7 ps, flip-flop spread 96.2 ps, mean 282.8 ps. Its self-test's
  pending-row pattern assumed that only the skew misses on the tight limit, and failed; the pattern is fixed in
  27157ea.
- ``SCAN-SHIFT PASS``: 16 chains of 801 to 808 flops (13 on clk_core, 3 on clk_noc), 1,617 shift cycles a chain in
  3 runs, with its self-test.
- ``FOUR-STATE PASS``, ``CHECK-FLOORPLAN PASS`` (core 323.14 x 162.00 um, 54.1% at the floorplan).
- ``VT-SHARE PASS``: SLVT 21.50% of 89,058 logic cells; utilization 57.02%.

Routed picture: runs/pictures/compositor_route.png (redrawn from this run's GDS).
