docs-1: corrections of the documents, checked against the RTL
=============================================================

No layout or sign-off run. Each correction of doc/interface.rst, doc/integration.rst, doc/specification.rst, the README
and doc/design_review.rst (41fa855, b1b970b) was checked against the RTL of f275f73:

- Drain rate. ``fetch_scheduler.sv`` launches a fill word only when ``phase != READ_LOAD_PHASE``, three cycles of four,
  so the core side takes at most 12 B x 1.1 GHz = 13.2 GB/s, not the 17.6 GB/s of one word a cycle. The figures
  that rested on it were worked again: 67% of the drain, 5,280 B or 11 bursts in flight, the worst inset fill at
  0.4 us + 12 KiB / 13.2 GB/s = 1.33 us (0.53 us left of the 1.862 us line), the capped case at 0.56, 0.96 and
  1.18 us.
- Latency headroom. The old figure of 0.93 us, from the periphery share alone, was false: at latencies of 500 ns and
  more, with four layers, every odd line starts late, because the periphery bursts due at that line wait behind its
  inset data, which wins the deadline tie. That measurement was not repeated here.
- ``run`` at the end of a frame. ``raster_control.sv`` reads ``run`` at ``last_group``, the issue of pixels 2,044 to
  2,047, which needs 4 of the 32 credits. Credits return one cycle after each transfer, so pixel 2,015 has
  transferred and pixel 2,047 has not.
- ``late_line``. ``rows_late`` needs ``group_slot`` (phase 0 and at least 4 credits) and an incomplete fill, and is
  written into the sticky flag every cycle; the flag is therefore set again every fourth cycle while a line start
  waits, not every cycle.
- Port skew. The sign-off's rule for ASAP7 is 5% of the period with at least 30 ps (``signoff help timing``), so
  45.5 ps on clk_core and 62.5 ps on clk_noc; the README had called it 2%, review row 16 30 ps.
- IR drop. The 3% per rail is shared between the levels; the block's 1.95% and 1.61% (release-4) leave 1.05 and
  1.39 points.

axi_rready around a reset
-------------------------

``axi_rready = data_ready & ~rst_noc`` and ``data_ready <= dropping | ~return_noc_running | room``, so the clear
handshake holds ``axi_rready`` high. A sweep in Verilator 5.046 of a scratch harness (not kept) that drives the
compositor like the four-state harness's layer scenario: 20 ``clk_noc`` phases, 5 pin offsets, reset lengths of 8,
8.5, 9, 12, 20 and 50 cycles, with and without bursts in flight, and core resets after 1 to 127 accepted beats
(21,100 runs), with each low sample attributed to its cause:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - measurement
     - result
   * - NoC reset: ``clk_noc`` edges from ``rst_noc_n`` rising to ``axi_rready`` high
     - 4 in every run
   * - NoC reset: NoC side running again; ``dropping`` low
     - 4.5 to 6.5; 5.5 to 7.5 cycles after the rise
   * - core reset without traffic: ``axi_rready`` low
     - never
   * - core reset with traffic: longest low stretch
     - 2 cycles, each from the room check, the same for every reset length
   * - lows while the NoC side is stopped or dropping
     - at most 1 (the first cycle of the stopped state); 0

The earlier draft of the sentence, that ``axi_rready`` is low for up to about 10 cycles of a core reset's handshake
and rises 7 cycles after ``rst_noc_n``, does not hold for this RTL; the interface now says what the RTL does.
Metastability was not modelled, so the document allows one edge more at each synchronizer.
