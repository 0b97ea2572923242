eco-1: hold ECO on route-1's routed database
=============================================

Route-1 ended with two hold misses at the fast corner that the repair at global route had left at +10 ps on
estimated wires: -0.2 ps at ``u_write_west/out_data[73]`` (clk_core) and -2.2 ps at ``u_axi_read_port/beat[34]``
(clk_noc, from ``axi_rdata[30]``). A rerouting repair had failed before (run repair-1), because the router took
every net with a guide as one to route.

We added a stage between routing and finishing (``make eco``, flow/scripts/eco_hold.tcl) that moves no wire. In this
kit the SLVT, LVT and RVT layouts of a cell differ only in their implant layer, so a swap to a slower flavour keeps
every pin and every routed shape. The stage extracts the filled database, times it at the slow, typical and fast
corners at once with the flow's constraints, and swaps the cells on each missing endpoint's worst hold path one
flavour slower, most setup slack first, as long as every path through the cell keeps 2 ps of setup. The finishing
steps (fill, final report, GDS) then ran as usual.

It ran on route-1's ``5_3_fillcell.odb`` in build/compositor at 8 threads, with flow 270383b, in about 8 minutes
(3 minutes of it extraction), and again with the two-session stage described below. The finishing steps were started by hand with the same ORFS targets as ``make finish``,
because the folder's stage stamps came from route-1's own folder.

.. code-block:: text

   before  slow     setup      3.2 ps, hold     23.0 ps
   before  typical  setup    176.5 ps, hold     12.5 ps
   before  fast     setup    237.0 ps, hold     -2.2 ps
   fast corner: 2 endpoints under the hold margin
     u_write_west/out_data[73]$_DFF_P_/D (fast, -0.2 ps): place10536 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_R
     u_axi_read_port/beat[34]$_DFF_P_/D (fast, -2.2 ps): input211 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   swaps: 2, taken back for setup: 0
   still missing hold: u_axi_read_port/beat[34]$_DFF_P_/D (fast, -0.0 ps)
   after   fast     setup    237.0 ps, hold     -0.0 ps

The first try wrote its database from the session that had run the extraction. The sign-off's lvs check then
failed on that GDS, although it had passed on route-1's own:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 794 s
         fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 286.134 13.383 um,
         on M2 at 296.394 16.317 um, on M2 at 194.376 23.175 um, on M2 at 296.394 23.643 um, ...

All 16 points sit on SDFHx1 pins, none near a swapped cell. In the DEF written from the new database the wires are
encoded in another order (the extraction re-orders each net's wire), and at 286.134 13.383 the M2 wire that started
at 286.131 um, inside the flop's pin, started at 286.137 um in the GDS. The stage now writes its swaps to
``reports/eco_swaps.txt`` and applies them to the untouched input database in a session of its own
(flow/scripts/eco_apply.tcl), so the routed wires are those the router wrote. That sign-off start was stopped.

The port path at ``beat[34]`` is read differently by the sign-off, which times one corner a session. Its
``-reference_pin`` input delay then takes the fast corner's clock arrival, and the path had +7.0 ps before the swap
in the sign-off's own fast-corner report (first sign-off start on route-1, stopped for this run). With three corners
loaded in the ECO's session the reference arrival is taken from another corner, so the stage's figure for port paths
is pessimistic. The sign-off figures on the result are in runs/signoff-1.rst.

Still open: the stage cannot mend a path that has no cell left to slow (a register driving the next register's
scan input directly, or a path already at RVT). It reports those endpoints and does not fail.
