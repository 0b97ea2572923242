ci-8: CI on the commit with the ECO's sign-off
==============================================

``bash .ci/run`` on a fresh clone of fc4caab with an empty home folder and ``CI=true``, on an otherwise idle machine.
``make -j 8 test`` passed in 18 minutes 46 seconds (1,126 s), inside the 20 minutes aimed at. The parts and their
verdicts are those of ci-7: model tests, four-state simulation and the own checks' self-tests (the kit-update
derivation's among them), the three sign-off runs (bench, coverage, mutants), the flow through placement with
``FLOW-CI PASS``, ``signoff run --early``, ``CHECK-FLOORPLAN PASS`` and the SLVT share (23.57% of 79,153 cells). The
lock check is not applicable in a clone. The commit after fc4caab changes the README and the run records only.
