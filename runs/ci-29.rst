ci-29: CI after the address-channel limit was written into the documents
========================================================================

``.ci/run`` on a fresh clone of 78f450b (documents and run records only since c70e5f0: doc/interface.rst, which the
sign-off's design item reads as the specification, doc/integration.rst, doc/specification.rst) under ``env -i`` with
an empty home folder and the machine's PATH, on an otherwise idle machine: passed in 745 s (12 minutes 25 seconds).

The sign-off's design (14 of 14), bench (16 of 16, 103 s), coverage, mutants (496 s), placement, exceptions,
constrained and sdc items passed; lock was not applicable. LAYERS3 PASS in both scenarios, FLOW-CI, CHECK-FLOORPLAN,
FOUR-STATE and VT-SHARE passed (SLVT 22.95% of 81,302 logic cells, as in ci-28).
