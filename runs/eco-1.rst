eco-1: the kit-update ECO tried on route-3's database
=====================================================

``make kit-eco-checks`` ran the kit-update ECO on route-3's routed database (``5_route.odb``, after the hold ECO and
before fill) in a build folder of its own, at 2 threads, with the update derived by scripts/kit_update.py. Every
step swaps threshold-voltage flavours only, so no cell moves and no wire changes. The steps and what they did:

.. list-table::
   :header-rows: 1

   * - step (corner)
     - result
   * - barred cells
     - 0 barred instances before and after
   * - clock gates on late branches (slow)
     - 47 ICGx5 whose registers arrive after 335 ps made SLVT
   * - drivers of slew misses (fast)
     - 18 pins over 310 ps, all on one net; its driver ``wire17220`` BUFx24 made LVT from RVT
   * - setup (slow)
     - 37 endpoints under 10 ps; 6 cells one flavour faster; -2.5 ps to +10.7 ps
   * - hold (fast, typical, slow)
     - 5 cells one flavour slower at the fast corner; 3.4 ps to 6.0 ps; nothing taken back for setup
   * - fill, extraction with the update's rules, GDS
     - stock finishing steps, with the update's layer RC and rules

A first version swapped the clock gates inside the timing session with ``replace_cell``, and the timer then read a
setup slack of -1435 ps at the slow corner. The swaps are now written out and applied to the database, and the next
session times it afresh. The slew step first read no violator at all, because ``with_output_to_variable`` was called
with the command in place of the variable's name; it now fails unless it reads as many violators as the timer counts.

The own checks on the ECO database:

.. code-block:: text

   BARRED-CELLS PASS: no barred instance among 550336
   CLOCK-TREE PASS: insertion delay 345.5 ps, skew 70.0 ps over 10416 flip-flops and 12 SRAM clock pins
   VT-SHARE PASS: SLVT is 21.58% of 89177 logic cells, limit 25%

Under the update before the ECO the same tree read 350.6 ps and 75.1 ps (run whatif-1). The latest register is now
a free one in the west-north quadrant (``u_fetch_scheduler/beat_data[0]``), which the clock-gate swaps cannot reach.

``signoff run signoff/compositor_eco.toml --only frozen,slack,electrical,clocks`` on this database (``-D`` pointing
at the two build folders, 4 cores) passes ``frozen`` (6 of 6: ports, pins, pin order, outline, placement, logic),
``slack`` (36 of 36, setup +10.7 ps, hold +6.0 ps) and ``clocks`` (16 of 16), and fails ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 532 s
     fail slew/func/FF: 13 pins over; worst u_axi_read_port/u_return_fifo/g_entry[1].u_entry_gate/u_icg_clone_37/SE
     0.3298 ns (at most 0.32)

The driver swap took only 1.2 ps off that pin (331.0 ps under the update before). The net is the test enable of the
return FIFO's gate clones, driven by one BUFx24 (``wire17220``), and 18 of its pins are over 310 ps at the fast corner
under the update, so its slew is set by the wire and not by the driver. No flavour swap mends it. It needs the net split at its cause in the frozen flow (design review
row 21), or buffering with a new route in the ECO, which this ECO does not do yet.
