ci-28: CI with the front-end elaboration and the lane-name check
=================================================================

``.ci/run`` on a fresh clone of c70e5f0 (the fourth lane under ``LAYERS > 3``, the synthesis hook that keeps the lane
names, ``layers3-elaborate`` and ``synth-names`` with their self-tests) under ``env -i`` with an empty home folder and
the machine's PATH, on an otherwise idle machine: passed in 644 s (10 minutes 44 seconds).

``layers3-elaborate`` counted 3 lanes and 9 SRAMs at LAYERS = 3 without and with ``--compat=vcs`` and 4 lanes and
12 SRAMs at 4, with no out-of-range index; its self-test saw the always-built fourth lane stop the front end.
``LAYERS3 PASS`` in both scenarios with ``-Werror-SELRANGE``. ``synth-names`` passed on the CI build's netlist
(u_lane_0 to u_lane_3, no ``g_lane_`` name) and its self-test failed the renamed copy. FLOW-CI, CHECK-FLOORPLAN,
FOUR-STATE and VT-SHARE passed (SLVT 22.95% of 81,302 logic cells, as in ci-27). The sign-off's design, bench
(82 s), coverage, mutants, placement, exceptions, constrained and sdc items passed; lock was not applicable.

The CI build's ``1_2_yosys.v`` equals release-5's with ``src`` attributes removed (``cmp``), and its globally placed
database, written as DEF by ``write_def``, equals release-5's ``3_3_place_gp.odb`` written the same way, byte for byte
(35,495,167 bytes each).
