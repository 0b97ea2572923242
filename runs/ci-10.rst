ci-10: CI on the commit that records release-1, eco-3 and eco-4
================================================================

``.ci/run`` on a fresh clone of dd999d9 under ``env -i`` with an empty home folder, beside the 8-thread router probe
of the split ECO. ``make -j 8 test`` passed in 13 minutes 31 seconds (59.6 minutes of user time), inside the 20
minutes aimed at, with the verdicts of ci-9: model tests, ``FOUR-STATE PASS`` and the own checks' self-tests, the three
sign-off runs, the flow through placement with ``FLOW-CI PASS``, ``signoff run --early``, ``CHECK-FLOORPLAN PASS``
and the SLVT share (23.57% of 79,153 cells). ci-9 took 9 minutes 10 seconds beside the release flow; this commit
changes no test.
