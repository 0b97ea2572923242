ci-9: CI on the commit that writes both hand-off views
======================================================

``.ci/run`` on a fresh clone of 3aaa4e3 under ``env -i`` with an empty home folder, on a newly set-up machine (the
runner installed pytest itself), at ``nice -n 10`` beside the first hour of the release run's flow at 8 threads.
``make -j 8 test`` passed in 9 minutes 10 seconds (550 s; 42.5 minutes of user time), inside the 20 minutes aimed
at. The parts and verdicts are those of ci-8: model tests (57 passed), ``FOUR-STATE PASS`` and the own checks'
self-tests (kit-update derivation, SLVT share, flow-CI faults), the three sign-off runs (bench 16 of 16 items,
coverage 3 of 3, mutants 2 of 2), the flow through placement with ``FLOW-CI PASS``, ``signoff run --early``
(placement, exceptions, constrained and sdc pass), ``CHECK-FLOORPLAN PASS`` and the SLVT share (23.57% of 79,153
cells). The lock check is not applicable in a clone. ci-8 took 18.8 minutes with the same commands on the earlier machine;
the commit adds no test, so the difference is the machine's.
