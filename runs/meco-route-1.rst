meco-route-1: routing only the nets of a metal-only ECO
=======================================================

The metal-only ECO needs a routing stage that routes the few nets whose pin lists its edits changed and leaves every
other wire of the routed database as it is. We tried it on release-4's kit-update database (``build/eco/6_final.odb``
of release 1.1, 87,122 nets, every signal net routed) with two scratch edits made by odb in a session without
extraction. Neither edit is functional and neither is kept:

- edit A: in ``u_packet_decoder``, one input of each of four gates moved to a net driven about 2 um away (8 nets),
- edit B: the same for five gates in ``u_fetch_scheduler``, and one gate input of ``u_return_fifo`` tied to the
  TIELO net that drives the port ``axi_araddr[3]`` at the north edge (12 nets).

The router rips up only nets that have guides. Every try therefore cleared the guides of all other nets, destroyed
the changed nets' wires and gave each changed net one guide on every layer over its pins. Every try ran at 3 threads.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Session
     - Result
   * - 1 (edit A)
     - the whole block, then ``detailed_route``
     - pin access rebuilt for every cell in 9 min 29 s, first pass 10 min 36 s at 15.5 GB with 64 violations, second
       pass 30% done after 3 min; stopped at 24 min
   * - 2 (edit A)
     - scratch block: die and gcell grid cut to a window 5 um round the changed nets' pins, every cell outside it
       removed
     - passes of 37 s and 12 s, but 667 violations left, 666 of them minimum area on M1 and M2 at the window's edge,
       where vias of kept wires land on pins of removed cells; stopped
   * - 3 (edit A)
     - as 2, with cells kept up to 5 um beyond the window
     - 67, 2 and 0 violations in three passes, ``detailed_route`` 156 s, session 181 s, wire copy 4 s
   * - 4 (edit B)
     - as 3, through ``make meco-route``
     - window 39.9 x 115.0 um, 45 and 0 violations, ``detailed_route`` 276 s, session 299 s, 5 min 5 s in all

The 64 violations of try 1's first pass were of the same kinds and nearly the same numbers as try 3's first pass
(30 shorts on M2 among them), so they were most likely the changed nets' own and would have been mended, at about ten
minutes a pass. That run was not taken to its end.

Try 5 routed edit A again with the committed scripts through ``make meco-route``: session 170 s, 2 min 57 s in all,
0 violations, and the same wire data for all 8 nets as try 3.

Tries 3 and 4 are the stage now in ``flow/meco.mk`` (``make meco-route``). ``meco_route.tcl`` routes in the scratch
block and writes it. ``meco_splice.py`` copies each changed net's wire into the edited database with
``dbWire.append``, checks that the copy has the routed wire's shapes, and writes the result. No session extracts
parasitics.

Results
-------

Each routed database was compared with the start database net by net, on the encoded wire data. The sign-off ran
from a scratch configuration outside the repository: compositor_eco.toml with this start database under [frozen],
keep = ports, pins, pin_order, outline, base_layers and clock_tree, and nets_rerouted at most the number of changed
nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Edit A (try 3)
     - Edit B (try 4)
   * - changed nets, all routed
     - 8
     - 12
   * - other nets whose wire data differs from the start
     - 0 of 87,112
     - 0 of 87,108
   * - router violations left, nets over the antenna ratio
     - 0, 0
     - 0, 0
   * - patch rectangles of the changed nets, scratch and result
     - 39, 39
     - 102, 102
   * - sign-off frozen (6 items), nets_rerouted
     - pass, 8
     - pass, 12
   * - sign-off routing (6 items: opens, shorts, rules among them)
     - pass
     - pass
   * - route session, with the wire copy
     - 181 s, 185 s
     - 299 s, 305 s

.. code-block:: text

   window: 96.330 31.920 160.740 58.140 um, 8 changed nets, 8 to route
   scratch block: 531059 cells outside the window removed, 87111 other nets keep wires in it
   detailed_route: 156.0 s
   router violations left: 0, of which 0 involve no changed net
   nets over the antenna ratio: 0
   wires copied into the edited database: 8 of 8 changed nets

For edit B the routing item read 0 of 87,120 signal nets open, 0 shorts and 0 violations of the LEF's rules, and the
goals item passed nets_rerouted at 12 (at most 12).

Not checked, and known weaknesses
---------------------------------

- The sign-off's antenna item is N/A for this kit. ``check_antennas`` ran on the scratch block only, which holds
  every pin of the changed nets.
- DRC (the deck), LVS and timing were not run on either result. The routing item noted that nets with a non-default
  rule were held to the LEF's spacing.
- The window is one rectangle round all changed nets, so an ECO spread over the die routes nearly the whole die.
  Edit B's port connection made its window 115 um tall and doubled the time of a pass.
- A violation between kept wires alone cannot be mended, since no kept net can be ripped up. The router then runs
  all 64 passes and the session fails. It was not seen here.
- The guides were written by the script instead of by an incremental global route, which was not tried.
