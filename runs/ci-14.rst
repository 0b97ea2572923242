ci-14: CI on the release records
================================

``.ci/run`` on a fresh clone of eb15bee under ``env -i`` with an empty home folder and the machine's PATH, on an
otherwise idle machine after run release-2. ``make -j 8 test`` passed in 578 s (9 minutes 38 seconds), with the
verdicts of ci-13. The one later commit before landing, d8ab61b, adds the ``eco-route-picture`` target and its
picture; ``make -n test`` parses with it, and CI was not run again on it here.
