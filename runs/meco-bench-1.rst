meco-bench-1: the gaze clamp's bench on the patched copy
========================================================

The bench part of ``eco/gaze_clamp.patch`` (flow commit 7ef909b), run by the sign-off on a copy of the sources with
the whole patch applied, and once with the patched bench on the released RTL.

- Packet model: a GAZE coordinate above 2,047 is taken as 2,047, one axis at a time, and GAZE has no field check.
  The "fields out of range" group of the commands run keeps its failing BAND, BLEND and SURFACE packets.
- New cases, in existing runs: eight GAZE packets between BAND and BACKGROUND packets with (2048,250), (900,4095),
  (3000,240), (1200,2048), (4095,255), (300,3000), (2047,230) and (1000,2047), each checking status and the inset's
  pixels; GAZE packets with edge coordinates that still fail on their length field, a word beyond the length and
  ``cmd_last`` on the header; (4095,2048) between two failing packets. The gaze run's timed line starts carry 2,047,
  2,048, 3,000 and 4,095 on each axis, and the frame run sends (1100,3000) at line 700 and (2047,4095) at line 1800.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - patched bench, patched RTL (``--only design,bench``)
     - design 14 of 14, bench 16 of 16, every run BENCH PASS, ``bench_line_cycles`` 2,048; 28.5 s for the twelve
       runs (28.8 s before the change, the frame run 22.5 s of it)
   * - the same through ``signoff/compositor_meco.toml`` (``make meco-source``)
     - design 14 of 14, bench 16 of 16
   * - coverage on the copy
     - PASS, lines 99.1% (881 of 889), branches 98.6% (354 of 359), nothing in the decoder uncovered
   * - mutants on the copy
     - PASS, 27 of 30 (90%, 1 proved equivalent), control 14 of 20 (70%); the same draw and survivors as the base
   * - patched bench, released RTL
     - FAIL, bench 13 of 16: gaze (``cmd_error set with no failed packet``, lines 15 and 18 with 511 and 535 pixels
       wrong), commands (``gaze 2048, 250: status 010, expected 000`` at every step), frame (lines 1537 on)

Weak points: any gaze of 1,792 or more puts the inset at 1,536 on that axis, so the pixels cannot tell a clamp to
2,047 from one to 1,800, and 4,095 cut to 11 bits also reads 2,047. A y of 3,000 cut to 952 shows only in the frame
run. Where a timed packet lands 1 to 3 cycles before a line start, either outcome is allowed, so there the old
behaviour is caught only through ``cmd_error``. The mutant draw holds none of the clamp logic.
