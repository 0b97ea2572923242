release-5: make signoff from a clean clone of f275f73 (release 1.2)
===================================================================

``make signoff`` in a fresh clone of f275f73 (the pipeline-depth assertion sized by ``LAYERS``) with an empty build
folder, at the pinned 8 flow threads and 7 sign-off cores, placed beside the lock so that the sign-off judged it
(lock PASS, 3 of 3 items), from 16:39 to 21:55 UTC (5 hours 16 minutes), exit code 0. It ran beside CI run ci-27 for
13 minutes and a three-core Verilator sweep for about half an hour. Excerpts: runs/excerpts/release-5_frozen.txt and
_eco.txt (worst paths), release-5_facts_*.txt (``make impl-facts``); runs/signoff.csv holds the three sign-offs'
figures.

This run is release 1.2: the spare-cell base, its kit-update ECO and the metal-only ECO of the gaze clamp are
signed off.

Verdicts
--------

- Frozen base: ``SIGNOFF PASS compositor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record`` (54 minutes).
- Kit-update ECO: ``SIGNOFF PASS compositor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
  record``; goals nets_rerouted, cells_moved and cells_removed 0.
- Metal-only ECO: ``SIGNOFF PASS compositor_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
  record``, with the update's extraction at every corner, against the patched RTL.
- Own checks, all PASS: CLOCK-TREE (frozen 334.3 ps and 64.4 ps, kit-update ECO 335.3 ps and 59.6 ps, metal-only ECO
  335.5 ps and 59.6 ps; limits 350 and 80), SCAN-SHIFT (16 chains of 809 to 815 flops, 1,631 shift cycles a chain in
  3 runs), FOUR-STATE, CHECK-FLOORPLAN, VT-SHARE (21.79%, 21.81%, 21.81% of 88,371 logic cells), SPARE-CELLS (129
  groups whole, 2,322 spare cells; 575 pins in use on the metal-only ECO's database), BARRED-CELLS (0 of 560,097 on
  both ECO databases); every self-test failed its planted fault.

What the flow did
-----------------

The base's stages gave exactly the figures of the development run spare-6 (runs/spare-6.rst), which ran the same
flow and netlist at the same thread count: global-route repair ``226 slew violations, 9 capacitance violations, 511
long wires; 996 buffers in 583 nets``, the hold ECO's 3 setup and 74 hold swaps, the kit-update ECO's 4 clock-gate,
20 setup and 1 hold swaps, and every sign-off figure below. The synthesized netlist of f275f73 equals that of
402a422's RTL but for source attributes (run layers3-1).

The metal-only route took three tries, as in spare-6:

.. code-block:: text

   try 1: 351 nets whose pin list changes; 20 violations left, all on changed nets; 17 spares listed
   try 2: 353 nets; 1 violation left; 1 more spare listed
   try 3: 350 nets, 223 spares (AOI21 23, BUFx2 26, INV 48, NAND2 69, NOR2 53, OAI21 4); proved equal to the
          patched RTL; window route on M2 to M5, 986 s, 0 violations, 347 of 350 nets routed and spliced
   meco_bound.py: the nets_rerouted bound 350 matches the edit script

Figures
-------

The three sign-offs' figures (report.json of each run):

.. code-block:: text

                                  frozen base    kit-update ECO   metal-only ECO
   placed cells, cell area        88,371         88,371           88,371, 12,747.6 um2 each
   wire                           624,949 um     624,949 um       629,704 um
   setup WNS (func, SS)           +14.9 ps       +12.4 ps         +7.8 ps
   hold WNS (FF)                  +7.05 ps       +7.19 ps         +6.94 ps
   worst slew (SS)                0.291 ns       0.3068 ns        0.3068 ns (wire8060/A)
   clock-pin slew (TT)            46.3 ps        49.6 ps          49.6 ps
   port skew clk_core / clk_noc   15.4 / 23.2    15.2 / 22.8      15.2 / 22.8 ps (SS)
   clock skew (sign-off)          59.6 ps        55.8 ps          55.8 ps
   power at TT                    114.10 mW      114.62 mW        114.62 mW
   IR drop VDD / VSS              1.75 / 1.37%   1.76 / 1.37%     1.76 / 1.37%
   nets rerouted                  -              0                350 (at most 350)
   bench, coverage, mutants       2,048 cycles a line; 99.1% / 98.9%; 27 of 30, 14 of 20
                                  (metal-only ECO, patched RTL: 2,048; 99.1% / 98.6%; 27 of 30, 14 of 20)

The metal-only ECO's goals all pass: cells_added, cells_removed, cells_moved and cells_resized 0, nets_rerouted 350
of at most 350, bench_line_cycles 2,048 and the die area unchanged; its frozen item reads 0 changes to ports, pins,
pin order, outline, base layers and clock tree. Its setup margin fell from +12.4 to +7.8 ps, and its hold from
+7.19 to +6.94 ps, above the +6 ps it must keep. Its gate-level simulation passes all twelve runs on the patched RTL's
synthesis and on the final netlist, from three seeds and from ones.

Unchecked and open
------------------

- Port skew (clk_noc 23.2 ps, clk_core 15.4 ps) and clock skew are worse than 1.1's (17.0 and 10.1 ps), inside their
  limits of 62.5 and 45.5 ps; release 1.2's aim of no worse than 1.1 is not met (runs/spare-6.rst, skew-1 to skew-4).
- The nets_rerouted bound of signoff/compositor_meco.toml is a committed number (350) written from the derivation's
  clean try; a base that routes differently can need another try and another count, and the bound check of the
  chain then stops the run.
