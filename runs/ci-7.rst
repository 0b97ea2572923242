ci-7: CI on the commit with the kit update
==========================================

``bash .ci/run`` on a fresh clone of 40adacb with an empty home folder and ``CI=true``, at nice 10 beside the
sign-off flow of run signoff-4 (detailed route at 8 threads) and the ECO trial of run eco-1 at 2 threads.
``make -j 8 test`` passed in 20 minutes 51 seconds (1,251 s). Against ci-6 it adds the kit-update self-test, which
saw the derivation stop on each of its four bad inputs.

.. code-block:: text

   kit-update-selftest: the script stops on a setRC.tcl without M3, rules without Metal 6, a row of five columns and
   a kit without SLVT libraries
   PASS  bench        16 of 16 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 676 s
   FLOW-CI PASS
   PASS  exceptions, constrained, sdc (signoff run --early)
   VT-SHARE PASS: SLVT is 23.57% of 79153 logic cells, limit 25%
   CHECK-FLOORPLAN PASS

The lock check is not applicable in a clone, which has no shared lock beside it. The run is 51 seconds over the
20 minutes aimed at, beside other runs; the flow's synthesis and placement are its critical path. The commits after
40adacb change records, documents, the pending list and the README only, none of which CI reads but the pending list,
which holds a row of the ECO's sign-off only.
