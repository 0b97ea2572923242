ci-24 to ci-26: CI on the flow of run spare-6
=============================================

``.ci/run`` on a fresh clone of 6731d72 (the long-net buffering at global route, the metal-only route's retry and
the spare buffer trees of the metal-only derivation) under ``env -i`` with an empty home folder and the machine's
PATH, beside run spare-6's metal-only route: passed in 798 s (13 minutes 18 seconds).

FLOW-CI PASS, CHECK-FLOORPLAN PASS, FOUR-STATE PASS, VT-SHARE PASS (SLVT 22.95% of 81,302 logic cells on the placed
database), every self-test failed on its planted fault, the model's 57 tests passed, and the sign-off's design,
bench, coverage, mutants, placement, exceptions, constrained and sdc items passed; lock was not applicable, as a
clone has no lock beside it. The changes of this flow lie past the placement that CI runs.

ci-25, on 76663a6 (the metal-only route kept below M6, the bound of 350 and the run records), beside run spare-6's
second metal-only route: passed in 796 s (13 minutes 16 seconds), with the same checks passing.

ci-26, on 7a1292a (the run records of the M2-to-M5 metal-only route and a comment of its script), with no other run
beside it: passed in 693 s (11 minutes 33 seconds), with the same checks passing.
