cts-1: clock tree structure, judged at the tree stage
=====================================================

Run backend-1 missed the clk_core insertion limit by 296 ps (646.5 ps against 350) and skew by 159 ps. We rebuilt the
tree on the placed database of place-4 (RTL 6d6eb18) in a scratch session per variant: the trunk hook, the tree
builder, then the arrival at every register at the slow corner with placement parasitics (clock wires at the M5
resistance), before any branch balancing. Each variant ran at 3 threads beside the others. The scratch script is not
part of the flow, so these figures are estimates for choosing the structure and not results.

The path to the latest register of backend-1's structure (variant a, with SLVT trunk buffers) showed where the time
went:

.. code-block:: text

   cell                                          master               in ps  out ps  fanout
   clock_trunk_0 .. clock_trunk_2, root          BUFx16f SLVT             6     139
   clock_tap_east_north                          BUFx16f SLVT           178     208       2
   clkbuf_0_clock_tap_east_north_out             BUFx12                 208     241       2
   clkbuf_1_0__f_clock_tap_east_north_out        BUFx12                 245     287      12
   clkbuf_leaf_4_clock_tap_east_north_out        BUFx12                 352     414       4
   u_write_east/u_data_gate/u_icg                ICGx3                  415     490      17
   register                                                                     532

The stock builder grows a binary tree below each tap, with a buffer at every split, so three or four levels lie
between a tap and a clock gate, one of them over 100 um of wire. The gate then sits at the bottom with a tree of its
own below it in the netlist's gates of up to 732 registers.

.. list-table:: Register arrivals before balancing, slow corner, placement parasitics
   :header-rows: 1
   :widths: 44 11 11 11 11 12

   * - variant
     - p10 ps
     - median ps
     - p90 ps
     - max ps
     - note
   * - a: stock builder below four taps, gates cloned to 24 registers, SLVT trunk
     - 269
     - 385
     - 442
     - 532
     -
   * - b: own two-level tree below each tap (leaf 20, branch 12)
     - 239
     - 325
     - 358
     - 440
     - tap drives 16 branches over a quadrant
   * - c: as b, leaf 24, branch 16
     - 239
     - 322
     - 358
     - 440
     -
   * - d: as b, with four split buffers below each tap, groups within 40 um
     - 230
     - 325
     - 353
     - 380
     -
   * - e: as d, gates ICGx5
     - 226
     - 320
     - 348
     - 374
     -
   * - f: as d, one split buffer, branch 16
     - 230
     - 347
     - 376
     - 411
     -
   * - g: as e, gates cloned to 16 registers, trunk of two stages 110 um apart
     - 220
     - 311
     - 332
     - 353
     - chosen
   * - h: as g, trunk of three stages
     - 220
     - 318
     - 339
     - 360
     -

The p10 column is set by clk_noc, which the stock builder still made in these variants.

What we took from it
--------------------

- Every clock gate is cloned for each group of at most 16 nearby registers, so that a gate is the last stage before
  its registers and no tree hangs below it. The 88 gates of the netlist become 1,096 ICGx5 cells. Gated and free
  registers then see the same number of stages: at the latest register of variant g, the medians of gate-driven and
  leaf-driven registers were 310 and 312 ps.
- Our own tree below each tap has three levels of SLVT buffers (split, branch, leaf), each a group found by halving
  the sinks' box. A star of 16 branch buffers on one tap net (variant b) cost 76 ps of wire alone.
- The trunk has two BUFx16f stages 110 um apart instead of three 100 um apart, which saved 7 ps.
- clk_noc gets the same kind of tree from a root buffer at its pin, and the stock builder then builds nothing.

Balancing
---------

The latest register of variant g arrives 63 ps after the earliest clk_core branch, so the post hook puts delay
buffers in front of every early branch (a gate, or a leaf buffer's input). The first version, with one guessed step
for all branches, added 2,507 buffers and moved the latest branch from 357 to 379 ps, because a buffer's delay depends
on what it drives and some branches got more than they needed. The hook now places at most one buffer on a branch in
the first round, measures each branch's own step, and never adds a buffer that does not fit whole into the
difference.
