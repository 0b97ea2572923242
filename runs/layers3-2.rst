layers3-2: the fourth lane under LAYERS > 3, and the four-layer netlist kept
============================================================================

RTL 363e5df, flow 363e5df, tests c70e5f0. The four layer lanes of ``compositor`` were written out one by one, so
``u_lane_3`` and its three SRAMs were instantiated whatever ``LAYERS`` was, and its ports indexed ``frame_enable``,
``current_blend``, ``layer_pixels`` and ``read_sof`` at 3. 363e5df puts it in the generate block ``g_lane_3`` under
``LAYERS > 3`` and sizes the write branches' layer masks by ``LAYERS``; the synthesis hook takes the block's name out
of the lane's names. The release-5 databases were not laid out again.

Front end at three and four layers
----------------------------------

``make layers3-elaborate`` reads the RTL with ``read_slang`` (the flow's ``-D SYNTHESIS --keep-hierarchy
--ignore-assertions``, the SRAM Liberty as a library, checks/icg_model.v for the ICG cell), flattens it and counts:

::

   elaborate3       LAYERS = 3                    3 lanes,  9 SRAMs, 0 out-of-range indexes
   elaborate3_vcs   LAYERS = 3, --compat=vcs      3 lanes,  9 SRAMs, 0 out-of-range indexes
   elaborate4       LAYERS = 4                    4 lanes, 12 SRAMs, 0 out-of-range indexes

With the compositor.sv of 4f35477 (before the mend) in a copy of the tree, the first read stops:

::

   rtl/compositor.sv:394:34: error: cannot refer to element 3 of 'logic[2:0]' [-Windex-oob]
   rtl/compositor.sv:395:35: error: cannot refer to element 3 of 'blend_t[2:0]' [-Windex-oob]
   rtl/compositor.sv:404:34: error: cannot refer to element 3 of 'logic[2:0][31:0]' [-Windex-oob]
   rtl/compositor.sv:405:30: error: cannot refer to element 3 of 'logic[2:0]' [-Windex-oob]
   Build failed: 4 errors, 0 warnings

The flow itself passes ``--compat=vcs``, under which slang reports the same four indexes as warnings: the old RTL then
elaborates with four lanes and twelve SRAMs, which is why the check reads each size without it and LAYERS = 3 with
it as well. ``make layers3-elaborate-selftest`` takes the fourth lane out of its generate block and requires the four
errors without ``--compat=vcs`` and missed counts with it (4 lanes, 12 SRAMs, 4 out-of-range indexes); it passed.
The three steps took 3 s.

Three-layer run
---------------

The Verilator build of ``make layers3`` now takes ``-Werror-SELRANGE`` in place of ``-Wno-SELRANGE``. On 363e5df both
scenarios pass as in layers3-1 (background: 4,106 pixels from 38.632 ns, all 0, status 000; layer 2: 4,106 pixels
from 733.108 ns, every pixel coloured, 24 bursts, status 000), and ``make layers3-selftest`` passes. With 4f35477's
compositor.sv the build stops: ``%Error-SELRANGE: rtl/compositor.sv:394:33`` and ``:405:29``, "Selection index out
of range: 3:3 outside 2:0" (two of the four, the 1-bit selects).

Four-layer netlist
------------------

``make synth`` in a build folder of its own (/var/cache/troctolite/l3synth):

- the RTL change with the hook as it was (synth_memories.tcl): the front end named the lane ``g_lane_3.u_lane_3`` and
  its 16 modules ``*$compositor.g_lane_3.u_lane_3*``. Against release-5's ``1_2_yosys.v``, with ``src`` attributes
  removed, the same 517,515 lines but 66,026 diff lines (module names, and module order, which follows the names).
  The clock-tree script finds lanes by ``^u_lane_N``, so that netlist would have changed the layout;
- with flow/scripts/synth_canonicalize.tcl of 363e5df ("1 lane instances and 16 lane modules renamed"), 3 min:
  24,578 raw diff lines against release-5's, every one a ``src`` attribute line; with those attributes removed,
  517,515 lines each and ``cmp`` identical (sha256 3b77d475... both). ``make synth-names`` passes on it, and on
  release-5's netlist;
- the patched RTL of the metal-only ECO (``make meco-synth`` into its own folder), 3.5 min: against release-5's
  ``meco/synth/1_2_yosys.v``, only ``src`` lines differ; without them 518,199 lines each, ``cmp`` identical.

At LAYERS = 3 the hook renames nothing ("0 lane instances and 0 lane modules renamed", read_slang then the hook
alone, not a whole synthesis). Its guard was seen to fail: with the lane instance deleted before the hook, it
stopped with "0 lane instances and 21 lane modules renamed".

Sign-off rtl item on the release-5 databases
--------------------------------------------

``signoff run signoff/NAME.toml --only rtl -j 4`` (signoff 1.6d, the version of release-5) from a clone of the tree
with rtl/compositor.sv of 363e5df (sha256 1554e486...), its build folder linking release-5's databases, and the
metal-only ECO's design copy made afresh from that tree by ``make meco-source``. The three ran side by side, about
5 minutes each:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - frozen base
     - kit-update ECO
     - metal-only ECO (patched RTL)
   * - verdict
     - pass (308 s)
     - pass (310 s)
     - pass (305 s)
   * - ports, outputs
     - same bits; 94 of 94
     - same bits; 94 of 94
     - same bits; 94 of 94
   * - registers
     - 13,562 of 13,571 proved
     - 13,562 of 13,571
     - 13,562 of 13,571
   * - clocks, resets
     - 13,446 of 13,446 each
     - 13,446 of 13,446 each
     - 13,446 of 13,446 each
   * - macros
     - 1,668 of 1,668
     - 1,668 of 1,668
     - 1,668 of 1,668
   * - random
     - 0 differences, 64 runs of 20,000 cycles
     - 0 differences
     - 0 differences

The 9 registers that rest on the random runs are the 9 of release-5 (points.txt identical: four
``u_fetch_scheduler.job_urgency`` bits, four ``slot_tag`` bits, ``u_write_west.out_layer[1]``). The item counts
more registers and compare points than in release-5 with f275f73's RTL (13,571 against 13,016 registers, 42,225
against 40,560 points), where the lane's registers carried the netlist's names; why the count rises was not traced.
The equiv item, which compares each final netlist with ``files.synth``, was not run again: that netlist is release-5's
``1_2_yosys.v`` and the flow now writes it again, as above.

The CI run ci-28 (clean clone of c70e5f0, 8 flow threads) synthesized the design again and placed it globally; its
netlist equals release-5's but for ``src`` attributes, and its globally placed database, written as DEF, equals
release-5's byte for byte. The stages after global placement were not run.
