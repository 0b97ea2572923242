ci-20: CI on the flow of run spare-3
====================================

``.ci/run`` on a fresh clone of 5b32caa under ``env -i`` with an empty home folder and the machine's PATH, beside
run spare-3's kit-update ECO sign-off and metal-only route. It passed in 821 s (13 minutes 41 seconds): FLOW-CI
PASS, CHECK-FLOORPLAN PASS, VT-SHARE PASS (22.95% of 81,302 logic cells), and the sign-off's design, bench, coverage,
mutants, placement, exceptions, constrained and sdc items passed; lock was not applicable, as the clone has no lock
beside it. The changes since ci-16, the last CI run with a record (spare cells, the global-route hook, the setup ECO, the metal-only route and its stamp) lie
past the placement that CI runs, apart from scripts/meco_source.py, which CI does not run.
