docs-2: the address-channel half of the memory assumption
=========================================================

No layout or sign-off run. The documents stated the memory's read latency (at most 400 ns from an accepted address to
the first beat) but no bound on how long ``axi_arready`` may hold a presented address. This run measures where line
starts become late as that wait grows, on the RTL of 8ae2b3b, to set the figure that doc/interface.rst (Memory and
AXI reads) now states: ``axi_arready`` takes each address within 16 clk_noc cycles of its first presentation.

Harness
-------

A scratch copy of the bench (tb/ of 8ae2b3b; the patch below), built with Verilator 5.046 as the sign-off's bench
item builds it (``--timing``, the item's models file, no probe), run as ``+test=arready +verilator+seed+N``. The
memory model takes ``+arready_delay=N``: it raises ``axi_arready`` N clk_noc cycles after ``axi_arvalid`` first
presents an address, so the handshake falls on the (N + 1)-th rising edge after the edge that raised ``axi_arvalid``
(seen in a burst trace at N = 28: one accepted burst every 30 cycles, 37.5 ns, while addresses queue). Every burst's
first beat then comes 400 ns after acceptance (``latency_min_ns`` = ``latency_max_ns`` = 400), beats one per cycle,
``axi_rresp`` 0. The run is the bench's standard start with all four layers enabled (opacities 255, 200, 128, 230,
full windows, band 3) and the gaze given by ``+gaze_x`` / ``+gaze_y``; ``pix_ready`` is held high unless
``+ready_random`` (25% low, a stall one cycle in a thousand, as the ``gaze`` run). The bench's own checks stay on,
except the one that fails a late line start with the memory within its latency (``require_on_time`` off), since lines
are expected to be late here. Each run prints the longest line-start interval, the count of delayed line starts with
``pix_ready`` high since the start, and ``status[0]`` (``late_line``) at the end. Every one of the runs below ended
``BENCH PASS``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 38

   * - N (cycles)
     - gaze and length
     - runs
     - result
   * - 12, 14, 16, 18, 20, 22, 24, 26, 27
     - x = 0 to 2,035 in steps of 37 and 2,047; y = 0, 100, 200, 256; 28 lines
     - 228 each
     - every line start 2,048 cycles after the one before; ``late_line`` clear
   * - 28
     - the same
     - 228
     - late in 156 runs (first at x = 296), longest interval 2,060 cycles, ``late_line`` set
   * - 32
     - the same
     - 228
     - late in 156 runs, longest interval 2,328 cycles, ``late_line`` set
   * - 16 and 26
     - x = 0, 296, 1,000, 1,024, 2,047; y = 300, 600, 1,024, 1,536, 1,791, 2,047; from line 0 to 540 lines past the
       inset's first row (at most line 2,047), so across both edges of the inset where they fall in the frame
     - 30 each
     - every interval 2,048 cycles; ``late_line`` clear
   * - 16, ``pix_ready`` random
     - x = 0 to 2,005 in steps of 74; y = 0, 200; 28 lines; seeds 1, 2, 3
     - 168
     - ``late_line`` clear in every run (intervals up to 4,160 cycles, from the held-low ``pix_ready``)

So with four layers and the inset at the top of the frame the edge lies between N = 27 (on time) and N = 28 (late).
The stated limit of 16 cycles keeps a margin of 11 cycles below it, for the cases not swept here (gaze moving during
the frame, other ``pix_ready`` patterns, first beats earlier than 400 ns with addresses waiting longer). At three or
fewer enabled layers fewer bursts are needed; those were not run.

The bench itself stays within the limit: its memory model lowers ``axi_arready`` at random one cycle in five, so a
wait of 17 cycles needs 17 low draws in a row (0.2 ^ 17, about 1 in 10 ^ 12 per address), except where the
``slow_noc`` and ``core_reset`` runs hold ``axi_arready`` low on purpose.

The harness was not kept in the tree: it is this patch on tb/ of 8ae2b3b.

::

   --- a/tb/axi_memory.sv
   +++ b/tb/axi_memory.sv
   @@ -36,6 +36,8 @@
      real latency_max_ns = 400.0;
      int  arready_low_pct = 20;
      int  rvalid_gap_pct = 5;
   +  int  arready_delay = 0;                     // scratch: take each address exactly this many cycles after it is presented
   +  int  arready_wait = 0;
      bit  hold_arready = 1'b0;                  // force axi_arready low
      bit  trace = 1'b0;                         // print every burst as it is accepted and completed
      real slow_latency_ns = 0.0;                // latency of bursts in the slow range, when not zero
   @@ -346,6 +348,15 @@
          arlen_seen <= axi_arlen;
          arsize_seen <= axi_arsize;
          arburst_seen <= axi_arburst;
   +      if (arready_delay > 0) begin
   +        if (axi_arvalid && !handshake) begin
   +          arready_q <= !hold_arready && (arready_wait + 1 == arready_delay);
   +          arready_wait <= arready_wait + 1;
   +        end else begin
   +          arready_q <= 1'b0;
   +          arready_wait <= 0;
   +        end
   +      end else
          arready_q <= !hold_arready && ($urandom_range(99) >= arready_low_pct);
        end
      end
   --- a/tb/compositor_tb.sv
   +++ b/tb/compositor_tb.sv
   @@ -1338,6 +1338,28 @@
      endtask

      // Every burst answered at the stated worst-case latency, with the inset on the first lines
   +  int scratch_gaze_x = 1024;
   +  int scratch_gaze_y = 200;
   +  int scratch_lines = 12;
   +  task automatic run_arready();
   +    memory.latency_min_ns = 400.0;
   +    memory.latency_max_ns = 400.0;
   +    void'($value$plusargs("arready_delay=%d", memory.arready_delay));
   +    void'($value$plusargs("gaze_x=%d", scratch_gaze_x));
   +    void'($value$plusargs("gaze_y=%d", scratch_gaze_y));
   +    void'($value$plusargs("lines=%d", scratch_lines));
   +    require_on_time = 1'b0;
   +    if ($test$plusargs("ready_random")) begin
   +      ready_mode = READY_RANDOM;
   +      ready_low_pct = 25;
   +      ready_stall_per_mille = 1;
   +    end
   +    start_standard(4'b1111, scratch_gaze_x, scratch_gaze_y, 3);
   +    wait_line(scratch_lines);
   +    $display("SCRATCH arready_delay %0d gaze %0d %0d max_line_cycles %0d late_lines %0d late_line %0b lines %0d",
   +             memory.arready_delay, scratch_gaze_x, scratch_gaze_y, max_line_cycles, late_lines, status[0], line_interval_count);
   +  endtask
   +
      task automatic run_latency();
        memory.latency_min_ns = 400.0;
        memory.latency_max_ns = 400.0;
   @@ -1734,7 +1756,7 @@
        model_reset();

        // watchdog on simulated time
   -    limit_ns = (test_name == "frame") ? 4.5e6 : 1.0e6;
   +    limit_ns = (test_name == "frame" || test_name == "arready") ? 4.5e6 : 1.0e6;
        fork
          begin
            #(limit_ns);
   @@ -1751,6 +1773,7 @@
          "workload":     run_workload();
          "frame":        run_frame();
          "latency":      run_latency();
   +      "arready":      run_arready();
          "gaze":         run_gaze();
          "inset_page":   run_inset_page();
          "backpressure": run_backpressure();
