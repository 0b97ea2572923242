ci-21 to ci-23: CI on the flow of runs spare-4 and spare-5
==========================================================

``.ci/run`` on fresh clones under ``env -i`` with an empty home folder and the machine's PATH, on a new machine
whose Python had no pytest, which ``.ci/run`` installed from PyPI:

- ci-21, on 27ae624, beside run spare-4's global route: passed in 690 s (11 minutes 31 seconds);
- ci-22, on f6598c0, beside run spare-5's detailed route: passed in 696 s (11 minutes 36 seconds);
- ci-23, on 18d17b3 (run records and the metal-only route's pass limit added), beside both sign-offs of run
  spare-5: passed in 619 s (10 minutes 19 seconds).

In each, FLOW-CI PASS, CHECK-FLOORPLAN PASS, VT-SHARE PASS, every self-test failed on its planted fault, the model's
57 tests passed, and the sign-off's design, bench, coverage, mutants, placement, exceptions, constrained and sdc
items passed; lock was not applicable, as a clone has no lock beside it. The flow changes of these runs (the
global-route hook, the hold and kit-update ECOs, the metal-only route) lie past the placement that CI runs.
