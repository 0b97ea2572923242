cts-2: branch and split nets held to a span, judged at the tree stage
=====================================================================

The whole pass of signoff-3 (flow d55c93d) routed a clock tree whose own check failed: insertion delay 355.9 ps
(limit 350) and skew 100.7 ps (limit 80), both set by the four registers of one clone of ``u_write_west``'s data
gate, which arrive at 353 to 356 ps while every other register arrives by 303.9 ps. The routed path at the slow
corner (extracted parasitics) shows why:

.. code-block:: text

   cap fF  slew ps  delay ps  arrival ps   pin
     44.7     25.0      26.1      1113.1   clock_branch_29/Y (BUFx16f_ASAP7_75t_SL), at (125, 127)
             175.2      52.5      1165.6   u_write_west/u_data_gate/u_icg_clone_14/CLK, at (88, 136)
      8.6     34.3      47.8      1213.4   u_write_west/u_data_gate/u_icg_clone_14/GCLK
             35.6       3.5      1216.9   u_write_west/out_data[9]$_DFF_P_/CLK

Branch 29 groups seven sinks near x = 128 um with this one clone 37 um west of them, because branches were grouped by
count alone. The same run's electrical check found three branch buffers' inputs at 0.34 ns of slew (limit 0.32) on
split nets that spanned up to 159 um. With placement parasitics the tree stage showed neither (flip-flop spread
32.2 ps, the clone's gate at 311.5 ps against a mean of 307.7 ps): the long wires come out only once routed.

The sign-off's clocks check failed the same way on ``clk_noc``: ``u_axi_read_port/beat[64]`` arrives 89 ps after the
mean of the port registers at the slow corner (10 of 310 over the 62.5 ps port skew), because its gate clone at
(86.8, 163.9) hangs on ``clock_branch_135`` at (124.1, 150.7), whose own input ends a 42 um split net at 0.34 ns of
slew.

The tree now splits a branch group while it spans more than ``CLOCK_BRANCH_SPAN`` = 40 um (width plus height, as for
leaf groups) and a split group while it spans more than ``CLOCK_SPLIT_SPAN`` = 100 um. The tree stage rerun on
signoff-3's placed database, at 4 threads in a separate build folder, gives:

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - signoff-3's tree
     - spans held
   * - split, branch and leaf buffers
     - 20, 160, 252
     - 30, 208, 252
   * - widest split net, mean branch span (width plus height)
     - 159.4 um, 28.4 um
     - 101.2 um, 20.1 um
   * - own clock-tree check, placement parasitics: insertion, skew, flip-flop spread
     - 363.7, 48.9, 32.2 ps
     - 370.3, 40.8, 31.4 ps
   * - hold repair after the tree: endpoints, buffers the log counts, area
     - 5,755, 153, +1.8%
     - 5,529, 4,100, +1.8%

In the rerun, that ``clk_noc`` clone has a branch buffer of its own beside it (``clock_branch_174`` at (87.0, 163.9)),
and ``u_write_west``'s clone 14 has one too (``clock_branch_37``). Both are now fed from a split buffer about 37 um
away, so the long wire ends on a BUFx16f input driven from a split net of at most 101 um, in place of an ICG input at
the end of a branch net; whether that holds the slew under 0.32 ns is known only once routed. Hanging such an outlier
on the nearest branch instead would save the extra level.

The same folder was then taken through global route (4 threads, 53 minutes), beside signoff-3's database:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - signoff-3's pass
     - spans held
   * - overflow, wire length
     - 0, 730,440 um
     - 0, 731,445 um
   * - slew repair: violations found, buffers, nets
     - 387, 1,113, 377
     - 394, 1,123, 384
   * - setup before and after repair (flow's estimate, slow corner)
     - -46.3 to +0.1 ps
     - -54.8 to +0.3 ps
   * - hold before repair, endpoints, buffers inserted
     - -118.7 ps (TNS -16,693 ps), 615, 634
     - -24.2 ps (TNS -333 ps), 321, 314

Global routing stays clean and hold needs half the buffers. Detailed routing was not started in this session, so the
routed clock figures are still to come.

The placement-parasitic figures run 60 to 80 ps above the routed ones (signoff-3: 363.7 ps estimated, 303.9 ps
routed for every register but the clone's four), so they judge the structure, not the limit. The two hold repairs
add the same area although the log counts 153 buffers against 4,100; why the counts differ was not traced. The change has not been
routed yet; the next whole pass judges it.
