ci-6: CI with its parts side by side
====================================

``bash .ci/run`` on a fresh clone of 939cf78 (a875a2f with the changes
below), with an empty home folder and ``CI=true``. It ran at lower priority beside a sign-off flow at 8 threads, which
was in detailed route for the whole run, and an ECO run at 2 threads. ``make -j 8 test`` passed in 23 minutes 38
seconds. The same CI on a875a2f as it stood took 29 minutes 45 seconds an hour earlier on the same machine, beside the
same sign-off flow while it was in synthesis and placement. The load average was 6 to 8 then and 5 to 16 here.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 751 s
   FLOW-CI PASS
   PASS  sdc          21 of 21 items passed, 193 s
   VT-SHARE PASS: SLVT is 23.57% of 79153 logic cells, limit 25%
   core 323.14 x 162.00 um, utilization 54.1% at the floorplan, 16 chains of 801 to 808 flops
   CHECK-FLOORPLAN PASS

Cause
-----

We timestamped every line of the run on a875a2f. The flow was the whole critical path. The single sign-off run with
bench, coverage and mutants ended after 6 minutes 45 seconds, and its make slot stayed idle after that. Three things
made the flow slower than its tools:

- Each call of the stock makefiles took about 17 s before a tool started, about 3 minutes over the calls on the path.
  The floorplan alone spent 73 s in make. ``VERILOG_FILES`` in flow/config.mk was a recursive variable, which the stock
  makefiles expand 62 times a call, and each expansion started Python.
- At ``make -j 2`` detailed placement waited 1 minute 40 seconds for flow-ci, and the facts of the floorplan's
  database were read only after detailed placement.
- floorplan_facts.tcl spent 24 s of its run reading every cell's box from the database once for each of the 12
  macros.

Fix
---

- ``VERILOG_FILES`` is expanded once (``:=``). A call of the stock makefiles now takes 2 s, and the file list it
  gives is the same.
- ``.ci/run`` calls ``make -j 8 test``. Bench, coverage and mutants are three sign-off runs, each with its own
  ``--out`` under build/signoff, because a run empties its folder. At ``-j 1``, ``-j 1`` and ``-j 5`` they take 7 of
  the 15 cores beside the flow's 8 threads.
- The floorplan's facts are read beside global placement, and ``signoff run --early`` (``-j 4``) starts on the globally
  placed database beside flow-ci. In a run in between, early still waited for flow-ci, ended together with detailed
  placement and took the whole run to 23 minutes 1 second.
- floorplan_facts.tcl reads each cell's box once. Its facts files came out identical, byte for byte, on the floorplan
  and placed databases of the run on a875a2f.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - step (wall clock)
     - a875a2f
     - ci-6
   * - synthesis
     - 7:43 (ABC 302 s)
     - 7:35 (ABC 314 s)
   * - floorplan
     - 3:56
     - 2:21
   * - global placement with the chain stitch
     - 9:32
     - 8:43
   * - wait before detailed placement
     - 1:40
     - 0:01
   * - detailed placement
     - 4:08
     - 4:03
   * - floorplan check after detailed placement
     - 2:27
     - 0:53
   * - bench, coverage, mutants
     - 104 s, 124 s, 406 s in one run (6:45)
     - 157 s, 186 s, 751 s side by side
   * - ``signoff run --early``
     - 141 s
     - 193 s
   * - ``make test``
     - 29:45
     - 23:38

Notes
-----

- The placed database is the same as on a875a2f. Both runs give 79,153 cells, SLVT 23.57% and 438,391.9 um
  of wire after detailed placement.
- Nothing failed, and lock was not applicable in the clone as before. Mutants were caught 27 of 30 overall and 14 of
  20 in control logic, which is exactly the bar.
- CI is still over the 20 minutes aimed at. The stages take 23 minutes one after another. ABC maps the 159 modules one
  at a time on one core, and the timing-driven repairs inside global placement keep it at about two cores of its 8
  threads. Only a change to the flow would shorten them, and none was made.
- The stage stamps hash flow/config.mk by section, so a build folder from before this change redoes synthesis and every
  later stage once.
