ci-3: CI on the flow that keeps the RTL's register names
=========================================================

``bash .ci/run`` on a fresh clone of a705818 with an empty home folder and ``CI=true``, while a routing run and the
whole sign-off run shared the machine. ``make -j 2 test`` passed in 50 minutes 30 seconds (37 minutes 33 seconds in
ci-2 on a quieter machine).

- Model tests, four-state simulation and the own checks' self-tests pass.
- ``signoff run --only lock,design,bench,mutants,coverage``: design, bench, coverage and mutants pass (mutants in
  777 s), lock not applicable, SIGNOFF PARTIAL.
- ``FLOW-CI PASS`` on the globally placed database, and ``signoff run --early`` passes placement, exceptions,
  constrained and sdc.
- ``CHECK-FLOORPLAN PASS`` with core 324.00 x 162.00 um at 54.0%, and SLVT 23.74% of 78,596 cells at placement.

The core size shows that the floorplan still derived the outline from the new synthesis. The flow pins the frozen
outline from 70ccb18 on, and CI on that commit is run ci-4.
