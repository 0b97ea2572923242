mutants-1: first mutant runs of the extended bench
==================================================

``signoff run signoff/compositor.toml --only lock,design,bench,mutants -j 6`` in ``build/signoff/verif-mutants``,
started at 20:50 with the bench of 7f79263. The seam blender changed (d06126d) while the runs were going, so not all
mutant runs saw the same RTL. The next CI run repeats the draw on one commit.

.. code-block:: text

   all       86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control   60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The bench additions caught two earlier survivors (a window start wrong only at the first pixel, and bit 0 of the
inset's top edge). The survivors of this run, and why each is left:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - reason it survives
   * - 3, 9
     - ``line_buffer`` and ``write_branch`` reset stage stuck at 0
     - The pipeline clears the registers within a reset of 8 cycles or more, and the logic that reads them is held in
       reset meanwhile. No legal reset shows it.
   * - 14
     - inverted clock on the gate of output FIFO entry 14
     - The entry is written half a cycle early with the same data, which shows only when the FIFO is full and a pixel
       arrives, and the credit count prevents that.
   * - 29
     - ``!fill_slot`` stuck, so a P1 fill overwrites the P0 row address
     - Needs a P0 job still issuing bursts when the next P1 fill starts. The slow-layer part of ``slow_noc`` aims at it
       but does not reach it. Open.
   * - 93
     - queue comparison at count 15
     - One layer holds at most 8 periphery and 5 inset bursts, 13 in all.
   * - 95
     - return FIFO ready ignores ``write_running``
     - The extra write falls in the first NoC cycle after the write side stops, and that beat is dropped while the
       handshake clears the pointer.
   * - 98
     - lane 0 inset test ignores ``inset_word[8:7]``
     - Extra inset reads right of the inset, weighted by zero in the seam blender and made in the read slot, so no
       output changes.
   * - 99
     - layer 1 queue entry 10
     - Needs layer 1's queue at 11 entries, the last of the other kind, when a burst is pushed. Not reached, even with
       layer 1's periphery slow. Caught since by the third part of ``slow_noc`` (run mutants-2).
   * - 102
     - job 4 (layer 1 P1) marks its slot valid early
     - The raster may start early, but the write-behind data still lands before the read. Not reached at 5 us
       latency. Caught since by the third part of ``slow_noc`` (run mutants-2).
   * - 105
     - inset offset compare
     - Proved equivalent in an earlier run, undecided within the time limit in this one.
   * - 106
     - ``axi_rready`` follows only FIFO room during the clear handshake
     - Differs only in the first NoC cycles of a core reset, for which the interface specification gives no bound.
   * - 107
     - ``groups_issued`` starts at 0
     - The last write-behind burst becomes eligible a few cycles later. Burst order is free, and no pixel or flag
       changes.

Coverage in ``build/signoff/verif-coverage`` (before the last three bench additions): 99.1% of lines (880 of 888) and
98.6% of branches (351 of 356). Not reached: urgency level 0 in the fetch scheduler, the link dropping while the
issue state machine loads or computes, the decoder's saturated word index, and a stop at frame end with ``run`` low,
which needs a second whole frame.
