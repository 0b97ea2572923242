ci-5: CI with the tree's span limits and the pending rows of signoff-3
======================================================================

``bash .ci/run`` on a fresh clone of 55c96c7 with an empty home folder and ``CI=true``, at lower priority beside a
global-route run at 4 threads, a sign-off run at 4 and the hand-off views at 2. ``make -j 2 test`` passed in
33 minutes 28 seconds. The commits after 55c96c7 change only records and documents.

- Model tests, the four-state simulation and the own checks' self-tests pass, with their pending rows.
- ``signoff run --only lock,design,bench,mutants,coverage``: design, bench (132 s), coverage (158 s) and mutants
  (564 s) pass, lock not applicable in the clone, SIGNOFF PARTIAL. The pending rows for clocks and electrical name
  checks that this run leaves out.
- ``FLOW-CI PASS`` on the globally placed database; ``signoff run --early`` passes placement, exceptions, constrained
  and sdc.
- ``CHECK-FLOORPLAN PASS``; SLVT 23.57% of 79,153 cells at placement.
