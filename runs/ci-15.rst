ci-15: CI on the release 1.1 flow
=================================

``.ci/run`` on a fresh clone of b6de9bc under ``env -i`` with an empty home folder and the machine's PATH, niced,
beside run release-3's global route (8 threads) and a kit-update what-if (4 threads). ``make -j 8 test`` passed in
670 s (11 minutes 10 seconds). The flow through global placement, which CI runs, now stitches with the rules moved to
scan_common.tcl: FLOW-CI PASS, CHECK-FLOORPLAN PASS with 16 chains of 801 to 808 flops, and VT-SHARE PASS (SLVT 23.57%
of 79,153 logic cells at placement). The sign-off's design, bench, coverage, mutants, placement and constraint items
passed; lock was not applicable, as the clone has no lock beside it.
