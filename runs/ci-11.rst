ci-11: CI on the commit with the final ECO configuration
=========================================================

``.ci/run`` on a fresh clone of 27595f4 under ``env -i`` with an empty home folder, beside the 8-thread route probe of
the split ECO. ``make -j 8 test`` passed in 15 minutes 11 seconds (65 minutes of user time), inside the 20 minutes
aimed at, with the verdicts of ci-10.
