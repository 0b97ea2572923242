ci-4: CI on the pinned outline and the own checks' pending rows
===============================================================

``bash .ci/run`` on a fresh clone of 61dc33d with an empty home folder and ``CI=true``, at lower priority beside the
flow of the whole pass (signoff-3) at 8 threads. ``make -j 2 test`` passed in 33 minutes 33 seconds. The run that
was started on 70ccb18 was cut off with its machine and left no result; an earlier clone of bdab789 (before the own
checks' pending rows) passed in 28 minutes 20 seconds the same way.

- Model tests (57 pass), the four-state simulation and the own checks' self-tests pass. The four-state, SLVT-share
  and floorplan self-tests now also find their row in a pending file of their own on the bad input, and the SLVT
  self-test sees the passing case take it out again.
- ``signoff run --only lock,design,bench,mutants,coverage``: design, bench (119 s), coverage (159 s) and mutants
  (511 s) pass, lock not applicable in the clone, SIGNOFF PARTIAL; ``bench_line_cycles`` = 2,048.
- ``FLOW-CI PASS`` on the globally placed database, and ``signoff run --early`` passes placement, exceptions,
  constrained and sdc.
- ``CHECK-FLOORPLAN PASS`` with the frozen core of 323.14 x 162.00 um at 54.1% and 16 chains of 801 to 808 flops;
  SLVT 23.57% of 79,153 cells at placement.
