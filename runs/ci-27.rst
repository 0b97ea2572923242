ci-27: CI with the three-layer run
==================================

``.ci/run`` on a fresh clone of da625d7 (the depth assertion sized by ``LAYERS``, the three-layer run and its
self-test, the patch check and the document corrections) under ``env -i`` with an empty home folder and the machine's
PATH, beside run release-5's clock tree and global route and a Verilator sweep on three cores: passed in 788 s
(13 minutes 8 seconds).

``LAYERS3 PASS`` in both scenarios (4,106 pixels each), ``layers3-selftest`` saw the depth assertion stop the build
with a tag of 13 edges, ``meco-patch-check`` found that eco/gaze_clamp.patch applies, and FLOW-CI, CHECK-FLOORPLAN,
FOUR-STATE and VT-SHARE passed (SLVT 22.95% of 81,302 logic cells on the placed database). The sign-off's design,
bench (102 s), coverage, mutants, placement, exceptions, constrained and sdc items passed; lock was not applicable, as
a clone has no lock beside it.
