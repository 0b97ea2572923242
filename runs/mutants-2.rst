mutants-2: directed tests for the fetch scheduler's survivors
=============================================================

``signoff run signoff/compositor.toml --only lock,design,bench,mutants -j 3`` and ``--only coverage -j 3`` on the RTL
of 6d6eb18 with the bench extended by a third part of ``slow_noc``: after a core reset, layer 1 alone, with slow
periphery reads and an inset row of 5 bursts.

.. code-block:: text

   all       90 %, 27 of 30 caught (bar 26)
   control   70 %, 14 of 20 caught (bar 14)
   coverage  lines 99.1 % (880 of 888), branches 98.9 % (352 of 356)

- Mutant 99 (layer 1 queue entry 10 written when the queue holds 11) is caught. ``axi_arready`` is held low from
  line 3 + 380 cycles until line 4 has started, so line 4's inset bursts go ahead of the eighth periphery burst, which
  then meets 11 queued bursts ending in an inset burst. The memory model records the case, and the run fails if it is
  not reached. The mutant stalls the line buffer ("no pixel for 200000 cycles at line 5").
- Mutant 102 (job 4 marks its slot valid early) is caught. Line 7 starts a P1 fill at 5 us latency, line 8's inset
  row lands early in it, and the gaze moves so that line 9 has no inset. The mutant starts line 9 early ("frame 0
  line 9: 2047 pixels wrong"), and the run checks that the design makes line 9 wait.
- Mutant 29 of the earlier draw (``!fill_slot`` stuck) cannot be caught by a legal stimulus. It loads the P0 row
  address again at the start of each P1 fill line, and that address is used only by bursts of a running P0 fill. No
  P0 fill runs at that load, because line 2j+3 cannot start before row j+2, the P0 fill begun at line 2j+1, is
  complete, and every P0 fill loads the address when it starts. A copy of the RTL with the change passed all 12
  runs. It is not in the present draw.

The survivors are 4, 10 and 15 overall and 93, 95, 98, 105, 106 and 107 in control logic, for the reasons in
runs/mutants-1.rst. The control bar is met exactly, so one more survivor there would fail it.

Bench time
----------

The 12 runs take about 105 s together (85 s before, on a less loaded machine), against the 40 s that the sign-off
asks for. The whole-frame run is 87 s of it. A frame is 2,048 x 2,048 = 4,194,304 core cycles at one pixel a cycle,
and the raster always starts at line 0, so no legal stimulus reaches the last lines and the frame wrap sooner. Timed
on 1.0 million core cycles with the sign-off's Verilator flags, the frame run took 15.2 s, the design with the
raster idle and no AXI traffic 14.9 s, and the frame run without the line checker 15.7 s, so the time is the design's
own. A profile put 1.7% of it in the testbench, 0.7% in the memory model and 1% in the SRAM model. The frame run is
kept, because no other run covers the frame end, and the overrun stands as a note of the bench check. Gate-level
simulation repeats it: on a mutated RTL the frame run alone took 137 s.
