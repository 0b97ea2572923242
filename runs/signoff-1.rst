signoff-1: first whole sign-off run, on route-1 with the hold ECO
==================================================================

``signoff run signoff/compositor.toml -j 8 --record`` from the project's root with flow 16fa3f9, on the routed
database of run route-1 (RTL 6d6eb18, routed with flow 41850d0) after the hold ECO of run eco-1. Every group ran,
from 08:34 to 11:03. The verdict is ``SIGNOFF FAIL``: electrical failed, rtl and ir are open on their pending rows,
and 25 checks passed. Two earlier starts were stopped, one on the database before the ECO and one on the first ECO
try, whose GDS lost 16 wire ends (run eco-1).

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1907 s
         fail slew/func/SS: 166 pins over; worst u_axi_read_port/u_return_fifo/g_entry[0].stored[249]$_DFF_P_/SI
         0.4196 ns (at most 0.32), u_axi_read_port/beat[106]$_DFF_P_/SI 0.4112 ns (at most 0.32)
   OPEN  ir           1 of 2 items passed, 4132 s
         fail drop/VDD: 3.8537 % (at most 3), 27 mV at clock_sram_4 (87.912, 163.35)
   OPEN  rtl          5 of 6 items passed, 5394 s
         fail registers: 79 of 12920 registers' next states differ from the RTL: u_fetch_scheduler.job_done[1][0], ...
   PASS  gatesim, drc (0 beyond the stock markers), lvs, routing (0 router violations), slack (36 of 36), clocks,
         constrained, sdc, exceptions, corners, parasitics, power, grid, macros, placement, equiv, structure,
         crossings, bench, coverage, mutants, design, size, lock
   SIGNOFF FAIL compositor (not signed off): 25 passed; failed: electrical; open: rtl, ir

Timing
------

All slack items pass, so every total negative slack is 0. Worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +3.2
     - +23.0
   * - func
     - typical
     - +172.9
     - +12.5
   * - func
     - fast
     - +230.9
     - +3.7
   * - shift
     - slow
     - +5,508
     - +23.0
   * - shift
     - typical
     - +5,638
     - +12.5
   * - shift
     - fast
     - +5,709
     - +3.7

The fast-corner hold miss of route-1 (-0.2 ps at ``u_write_west/out_data[73]``) is mended by the ECO's swap of
``place10536`` to RVT. Clock-pin slew at the typical corner is 42.3 ps (limit 60), port skew 55.1 to 58.5 ps on clk_noc
(limit 62.5) and 10.5 to 17.2 ps on clk_core (limit 45.5). The sign-off's own skew figure is 99.2 ps and its mean
latency 264.1 ps at the slow corner. Its skew is counted over every clock pin, the SRAMs' and the clk_noc flops'
included, so it differs from the own check's 77.3 ps over the clk_core flops and SRAM pins (CLOCK-TREE PASS on the
same wires, insertion 326.2 ps).

Electrical
----------

Slew is over 0.32 ns at 166 pins at the slow corner, 82 at the typical and 95 at the fast one, in both modes.
Capacitance passes. Two kinds of net make up the list:

- SDFHx1 outputs in the return FIFO and the AXI beat register that drive a functional load and the next flop's scan
  input over about 120 um (``g_entry[3].stored[252]`` drives 121.5 um). At the slow corner they reach 0.420 ns.
- The scan-enable tree, where ``place11955`` (BUFx10) drives 69 SE pins over 90.4 um. Those reach 0.408 ns at the
  fast corner.

The repair at global route had fixed 193 slew violations on estimated wires and left these under the limit. The
next pass repairs at global route with 30% of slew margin (flow a705818).

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - IR drop
     - VDD 3.85% (27.0 mV) at ``clock_sram_4``, with the locked 3.0 mW added to each SRAM's Liberty power
   * - power at the typical corner on the workload
     - 110.3 mW, of which 74.0 mW is macro power, 13.1 mW clock, 1.8 mW leakage
   * - cells
     - 79,334 at synthesis, 87,623 placed, 74,937 logic cells, 12,858 registers
   * - area
     - cell area 12,546 um2, macros 16,854 um2, utilization 56.61%
   * - die and core
     - 327.456 x 166.320 um and 323.136 x 162.000 um
   * - wire
     - 574,535 um, 861,507 vias, 0 router violations
   * - DRC
     - 0 markers beyond the 77,304 of stock blocks
   * - gate-level simulation
     - every run on the synthesised and the final netlist, from three random starts and all ones
   * - coverage and mutants
     - lines 99.1%, branches 98.9%; 27 of 30 mutants (90%), 14 of 20 in control logic (70%)

The run took 2 hours 29 minutes at 8 cores, with a routing run beside it. Gate-level simulation ended last, 150
minutes into the run, after the mutants (107 minutes) and drc (99 minutes). Each frame run took over an hour on the
final netlist.

What was not judged: the rtl check's register pairing on this database, which comes from the synthesis before
fe07b26, and the IR drop with the SRAMs at the specification's 3.0 mW. On the same database the own checks pass: clock tree (insertion
326.2 ps, skew 77.3 ps), scan shift through the 16 chains of the routed netlist, and SLVT share (22.00%).
