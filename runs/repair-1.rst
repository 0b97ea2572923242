repair-1: timing repair on the routed database, not working yet
================================================================

Run backend-1 ended with hold misses at the fast corner (-11.1 ps in clk_core, -23.7 ps in clk_noc) that the repair
at global route had left at +10 ps. We tried a stage between detailed routing and fill that repairs timing on the
routed database, at 4 threads, on a copy of backend-1's ``5_3_fillcell.odb``:

- extract parasitics with the platform's rules and read them for both corners,
- record the pins of every signal net, remove the fillers, ``global_route -start_incremental``,
- ``repair_timing`` with 5 ps of hold margin, ``detailed_placement``,
- destroy the wires of every net whose pins changed or moved, ``global_route -end_incremental``, ``detailed_route``.

The first part did what it should:

.. code-block:: text

   Routed repair, before: slow corner setup 12.6 ps, hold 10.1 ps
   Routed repair, before: fast corner setup 216.3 ps, hold -23.7 ps
   [INFO RSZ-0046] Found 69 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   Routed repair: 292 nets to route again

The router then rebuilt its pin access for the whole block (23 minutes), assigned tracks for every net's guide and
routed all of them over the wires that were still there:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 30% with 882505 violations.
       Completing 100% with 2289046 violations.
   Error: checkConnectivity break, net net331
   Segmentation fault

Our reading of it, not yet confirmed: after ``global_route -end_incremental`` every net of the block has a guide
again, and the router takes each net with a guide as one to route, whether it has wires or not. The round as written
is therefore no incremental repair. The script is not in the flow. For the next runs, hold is repaired at global route with 35 ps of margin
instead of 10, from the 34 ps that the estimate and the routed result differed by in backend-1.

Still open: a routed-database repair stage for the last violations. Its next attempt should leave only the touched
nets with guides, or route them in a session of their own.
