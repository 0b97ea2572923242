ci-2: CI with coverage and the bench beside the flow
===================================================

``bash .ci/run`` on a fresh clone of 4ae8618 with an empty home folder and ``CI=true``, while a routing run used 8
threads of the machine. ``make -j 2 test`` ran to the end and passed in 37 minutes 33 seconds (52 minutes 32 seconds
in ci-1).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - model tests, four-state simulation and the own checks' self-tests
     - pass
   * - ``signoff run --only lock,design,bench,mutants,coverage``
     - lock not applicable (no locked copy beside a clone), design 14 of 14, bench 16 of 16 (178 s), coverage 3 of
       3 (227 s), mutants 2 of 2 (768 s), SIGNOFF PARTIAL
   * - flow through global placement and ``flow-ci``, with its self-test
     - FLOW-CI PASS, and the planted faults are each named
   * - ``signoff run --early`` on the globally placed database
     - placement, exceptions, constrained and sdc pass, SIGNOFF PARTIAL
   * - detailed placement, ``check-floorplan`` and its self-test
     - CHECK-FLOORPLAN PASS, and the bad cases fail
   * - SLVT share on the placed database
     - 23.72% of 78,717 cells, the same database as place-4

The bench, coverage and mutant runs now go beside synthesis and placement instead of after them, which saved 15
minutes. The run is still over the 20 minutes aimed at, because synthesis and placement of 79,000 cells take about
20 minutes at 8 threads and the mutants 13.
