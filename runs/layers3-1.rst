layers3-1: the pipeline-depth assertion at LAYERS = 3
=====================================================

The assertion that checks the pixel pipeline's depth in ``compositor`` kept a 13-bit tag, the depth of a four-layer
build. The over-blender takes two edges per layer, so a three-layer build loads ``pix_data`` at edge 11 and the
assertion stopped every run at pixel (0, 0). f275f73 sizes the tag as 5 + 2 x ``LAYERS`` edges and prints the edge it
checks. The check has no output, so it never reaches the netlist.

Three-layer run
---------------

``make layers3`` builds tests/layers3/layers3_tb.sv at ``LAYERS`` = 3 in Verilator 5.046 with ``--assert`` and runs two
scenarios to 4,096 pixels, both clocks at their rated periods (reset 10 cycles, a ``NULL`` packet, ``CONTROL`` with
``run`` = 1, ``pix_ready`` high):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - scenario
     - f275f73
     - compositor.sv of 402a422
   * - background, no layer
     - ``LAYERS3 PASS``: 4,106 pixels from 38.632 ns, all 0, status 000
     - ``compositor.sv:494: Assertion failed in layers3_tb.dut: pixel (0, 0) reached pix_data away from edge 13`` at
       39.0 ns, exit 1
   * - layer 2 enabled
     - ``LAYERS3 PASS``: 4,106 pixels from 733.108 ns, every pixel coloured, 24 bursts read, status 000
     - the same assertion at 733.0 ns, exit 1

``make layers3-selftest`` rebuilds with the tag fixed at 13 edges and requires that stop; it passed. ``make layers3``
took 26 s with its compile, and the self-test 25 s.

The first compile ran with Verilator's random initial values (``+verilator+rand+reset+2``). The return FIFO's
``read_gray_step`` assertion (rtl/async_fifo.sv) then failed at time 0, before the reset had reached the pointers,
because the pointer assertions are not held off by the reset. The runs above start from zero, as the sign-off's bench
does. The RTL was not changed for it, and the weakness stays as it is.

Synthesis unchanged
-------------------

The flow's synthesis of f275f73 (run release-5, /work/release-5) and of 402a422's RTL (``make synth`` in a worktree
of 402a422 with its own build folder, the same DESIGN, LIBRARIES and SYNTHESIS settings) wrote ``1_2_yosys.v`` files
that differ only in the ``src`` attributes, which carry the source path and line numbers:

::

   sha256 687daf32... 402a422's RTL, 500fe7d9... f275f73's, 49,156 diff lines, every one a src attribute
   with (* src = "..." *) removed: 517,515 lines each, cmp: identical

The RTL, SDC and synthesis scripts and the DESIGN, LIBRARIES and SYNTHESIS sections of flow/config.mk are the same
at cc9eac8 (release 1.1) and 402a422, so release 1.1's databases start from this netlist too. Their final netlists
were not compared with the fixed RTL here: this machine holds none of release-4's databases.
