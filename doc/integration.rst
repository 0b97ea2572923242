Integration notes
=================

``compositor`` is the per-eye foveated layer compositor. It reads four layers over an AXI4 read port, takes its
configuration as packets on a command stream, and drives one 2,048 x 2,048 panel over a valid/ready pixel stream at one
pixel per clk_core cycle. The chip carries two instances, one per eye. Each is hardened flat in ASAP7 with its twelve
``fakeram_256x128`` SRAMs inside. The RTL is frozen from commit 6d6eb18 (f275f73 changed only a simulation assertion),
and its floorplan fixes the die at 327.456 x 166.320 um (core 323.136 x 162.000 um).

The design is described in doc/specification.rst, and each port, packet and status bit, with its timing, in
doc/interface.rst. These notes cover what the chip must provide and what it receives.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - port
     - clock
     - serves
   * - ``clk_core``
     - 1.1 GHz (0.909 ns)
     - the decoder, scheduler, line buffers, lanes, blender, output FIFO, and the core halves of both CDC FIFOs
   * - ``clk_noc``
     - 800 MHz (1.25 ns)
     - the AXI4 read port and the NoC halves of both CDC FIFOs
   * - ``rst_core_n``
     - with ``clk_core``
     - active low, synchronized inside
   * - ``rst_noc_n``
     - with ``clk_noc``
     - active low, synchronized inside, and the AXI link's reset

The two clocks are asynchronous to each other, and every crossing is inside the block. In scan shift both run at
100 MHz with ``scan_en`` high. Each reset may be applied alone, and no port accepts a transfer while the logic behind
it is in reset. Each reset must be held low for the minimum time given in doc/interface.rst, with its clock running.

- ``rst_core_n`` alone clears the configuration and stops pixel output. After it the decoder discards command words up
  to and including the first ``cmd_last``, so the sender must open with a one-word null packet and then send the
  configuration and ``run`` again. The AXI side stays up. It completes the handshake of an address it has presented,
  accepts and drops the data of all outstanding bursts, and issues nothing new until the core side is out of reset
  and nothing is outstanding.
- ``rst_noc_n`` must be applied together with the interconnect's side of the link, so that no burst is outstanding
  afterwards. The core side keeps its configuration, fetches again each fill that had not completed, and sends no
  wrong pixel. Output waits only if a line's data is late, and ``late_line`` is set only then.

The cycle-level behaviour at the ports is given in doc/interface.rst.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - edge
     - ports
   * - west, south end
     - ``clk_core``, ``rst_core_n``, at the southwest corner where the chip's clock spine ends
   * - west
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``, ``cmd_last``, ``status``
   * - north, centre
     - ``clk_noc``, ``rst_noc_n`` and all ``axi_`` ports, facing the NoC
   * - east, south half
     - ``pix_valid``, ``pix_ready``, ``pix_data``, ``pix_sof``, ``pix_eol``, next to the display interface
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``

Mirrored instances
------------------

The block may be placed mirrored, so that the two instances face each other. Every cell inside it allows it: the
kit's standard-cell LEFs (212 cells in each of the R, L and SL libraries) declare ``SYMMETRY X Y`` for every cell,
and ``fakeram_256x128`` declares ``SYMMETRY X Y R90`` (read from the installed kit's LEF files). The block's
abstract (``compositor.lef``, written by OpenROAD's ``write_abstract_lef``) carries no ``SYMMETRY`` statement, so a
placer that reads it strictly offers only the unmirrored orientation, and the chip's floorplan names the mirrored
orientation itself. What a mirror does to the pin sides, with the die 327.456 um wide and 166.320 um high:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - orientation
     - pin sides
   * - ``MY`` (about the vertical axis)
     - west and east swap: ``clk_core`` and ``rst_core_n`` enter at the southeast corner, the command port lies on
       the east edge and the pixel port on the west edge. North and south pins keep their edge, with x becoming
       327.456 um - x, so their west-to-east order is reversed. Layers are unchanged.
   * - ``MX`` (about the horizontal axis)
     - north and south swap: the AXI port faces south and the scan pins north, and y becomes 166.320 um - y on the
       west and east edges, so the clock entry is at the northwest corner.
   * - ``R180``
     - both of the above.

No chip-level trial with a mirrored instance has been run here, so its routing to the pins and its flat timing are
not checked by this project.

Pin order
---------

The pins are placed at the floorplan and do not move after it. ``make handoff`` writes every pin with its edge,
layer, direction and centre (``compositor_pins.txt`` and ``compositor_pins.csv``). The order below is read from the
routed database of run route-1, from the south on the west and east edges and from the west on the north and south
edges; the pin file written from signoff-3's database placed these pins at the same coordinates, and the outline and
pins have not changed since.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - order and coordinates
   * - west
     - on M4: ``clk_core`` (y = 3.180 um), ``rst_core_n`` (4.140), ``cmd_valid``, ``cmd_ready``, ``cmd_last`` (8.172
       to 10.140), ``cmd_data[0]`` to ``cmd_data[31]`` (11.148 to 42.156), ``status[0]`` to ``status[2]`` (43.164 to
       45.180)
   * - north
     - on M5 and M7: ``axi_rvalid`` (x = 150.492 um), ``axi_rready``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``,
       ``axi_rdata[0]`` to ``axi_rdata[153]`` (151.068 to 163.600), ``clk_noc`` (163.740), ``rst_noc_n`` (163.792),
       ``axi_rdata[154]`` to ``axi_rdata[255]`` (163.884 to 172.236), ``axi_araddr`` (172.240 to 175.504),
       ``axi_arburst``, ``axi_arid``, ``axi_arlen``, ``axi_arready``, ``axi_arsize``, ``axi_arvalid`` (176.848)
   * - east
     - on M4: ``pix_valid`` (y = 8.172 um), ``pix_ready``, ``pix_sof``, ``pix_eol`` (11.148), ``pix_data[0]`` to
       ``pix_data[29]`` (12.156 to 41.148)
   * - south
     - on M5: ``scan_in[n]`` and ``scan_out[n]`` in pairs every 20.2 um, from ``scan_in[0]`` (x = 11.772 um) to
       ``scan_out[15]`` (315.660), with ``scan_en`` (163.740) between the pairs of chains 7 and 8

Clock latency at the registers
------------------------------

For balancing the chip's clock spine: the delay from each clock port to the clock pins of the block's registers,
read on the routed database with its extracted parasitics, each corner in a session of its own and without a
driving cell on the port (``compositor_<corner>_latency.txt`` in the hand-off). The figures are from run release-5
(release 1.2); the ECO databases' with the kit update's extraction. The metal-only ECO's differ from the kit-update
ECO's by at most 0.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - clk_core, frozen (10,537 sinks)
     - clk_core, kit-update ECO
     - clk_noc, frozen (2,444 sinks)
     - clk_noc, kit-update ECO
   * - slow (SS)
     - 259.3 / 295.6 / 323.7 ps
     - 265.1 / 300.6 / 324.6 ps
     - 163.3 / 188.1 / 213.5 ps
     - 166.9 / 191.7 / 216.8 ps
   * - typical (TT)
     - 212.4 / 234.5 / 261.4 ps
     - 216.8 / 238.6 / 263.9 ps
     - 133.2 / 151.3 / 167.8 ps
     - 136.1 / 154.2 / 171.2 ps
   * - fast (FF)
     - 182.9 / 202.3 / 229.6 ps
     - 186.6 / 205.7 / 233.0 ps
     - 117.7 / 132.5 / 150.6 ps
     - 119.8 / 135.0 / 153.3 ps

Each figure is minimum / mean / maximum. The port budgets count from the mean (Clocks section of
doc/specification.rst), so the chip's clock should reach ``clk_core`` early by the mean at its corner. The Liberty
views carry the same latency in their arcs.

Scan chains
-----------

The 16 chains keep their ports, clocks and lengths: 13 chains of 801 or 802 flops on ``clk_core`` and 3 of 808 on
``clk_noc``, shifted at 100 MHz with ``scan_en`` high, so a load takes 808 cycles. Every flop shifts through its
inverting output, so a chain of odd length inverts. The chains are stitched after global route from the balanced
tree's arrivals, and the order is handed off in ``compositor_scan_chains.json``, which the ATPG setup must use. The
first and the last flop of each chain are picked near the mean clock latency of their clock, so the scan ports time
like the other ports. The kit-update ECO swaps cell flavours only, so both databases share the order.

Hold margin for flat timing
---------------------------

Hold inside the block is repaired to 10 ps of margin at global route, with input paths repaired to 15 ps more, and
to 7 ps by the hold ECO on the routed database and in the kit-update ECO. The sign-off's worst hold slack at the fast
corner is +7.05 ps on the frozen base, +7.19 ps on the kit-update ECO and +6.94 ps on the metal-only ECO (run
release-5, release 1.2; release 1.1 had +6.1 and +6.4 ps). The sign-off command's notes on closing report hold inside
an ASAP7 block 4 to 6 ps worse in flat chip timing than alone, so every database keeps at least the upper end of
that. The chip should still time the block flat (both netlists, a SPEF per instance) before tape-out and not rely on
the timing views alone for hold. No flat chip-level run has been made here.

What the block assumes
----------------------

- The memory and interconnect stay within the limits stated in doc/interface.rst, Memory and AXI reads: ``axi_arready``
  takes each address within 16 clk_noc cycles of its first presentation, and the burst's first beat follows within
  400 ns of acceptance when no other burst's beats are ahead of it. The block is sized for these limits, with the worst
  inset fill landing 1.33 us into its 1.862 us line. Beyond them lines start late but stay right. With four layers every
  odd line is late from a first-beat latency of about 0.5 us, because the periphery bursts due at that line wait behind
  its inset data, which wins the deadline tie, and the core side takes fill data at no more than 13.2 GB/s
  (doc/specification.rst, Fetch scheduler). In run docs-2, with four layers and the inset at the top of the frame, an
  address channel that took each address 28 clk_noc cycles after its presentation made lines late; at 27 cycles every
  line was on time; the stated 16 cycles keep a margin below that edge.
- The interconnect returns read data in order for each ``arid``, as AXI4 requires, and may interleave IDs. The
  block's bursts stay inside one 512-byte block, so none crosses a 4 KiB page.
- The display interface paces output by ``pix_ready``. A frame needs 3.81 ms of the 8.33 ms at 120 Hz.
- Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output sees 4 fF.
- Port budgets count from the mean clock arrival at the block's registers, and their figures are in the Clocks
  section of doc/specification.rst. The timing views carry the block's clock insertion delay, so the chip times its
  side of each port against that arrival.
- The chip's bump pads are 16 um square and lie every 50 um for each rail in both directions, over the block. The
  block feeds its M9 straps from the whole pad footprint, and its IR figure rests on this. The sign-off assumes VDD
  pad centres at x = 12.5 + 50i, y = 20.5 + 50j um from the die's lower left corner and VSS pads 25 um further in both
  directions (scripts/bump_sources.py); a chip whose bumps fall elsewhere over the block should rerun the IR check
  with its own map.
- Each SRAM draws 3.0 mW, which is an estimate. The twelve make 36 mW of the 60 to 90 mW expected for the block.
  The sign-off counts each SRAM at its Liberty power on the workload (about 3.2 mW) plus the locked 3.0 mW, about
  6.2 mW an SRAM and 74 mW for the twelve, so the block's power and IR figures below lie above what the 3.0 mW
  assumption gives, by about 38 mW.
- The limit of 3% static drop on each rail is shared out between the levels of the hierarchy, because their drops
  add. The block's figure is taken with ideal sources at the pad footprints on its own M9 straps, so it is this
  level's part alone. The block uses 1.75% (VDD) and 1.37% (VSS) of the 3% (run release-5, release 1.2, frozen base; 1.76%
  and 1.37% on both ECO databases), so the chip's grid, bumps and package have 1.24 and 1.63 points left, taking the
  ECO databases' figures.

Hand-off views
--------------

``make handoff`` writes the views of each final routed database (``6_final.odb``), the frozen one into
``build/compositor/handoff``, the kit-update ECO's into ``build/eco/handoff`` and the metal-only ECO's into
``build/meco/handoff``, and writes them again whenever the
database changes. The target fails if any view is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``compositor.gds``
     - the final layout, copied from the flow
   * - ``compositor.lef``
     - abstract with the 429 signal pins, ``VDD`` and ``VSS`` as M9 straps, and M1 to M9 obstructed over the whole
       outline
   * - ``compositor.v``, ``compositor_power.v``
     - final netlist without and with supply pins, filler and tap cells left out
   * - ``compositor.spef``
     - parasitics extracted by OpenRCX, with the platform's rules for the frozen database and the update's rules for
       the ECO database
   * - ``compositor.sdc``
     - functional-mode constraints (``scan_en`` held low), written out flat from the committed SDC
   * - ``compositor_shift.sdc``
     - scan-shift constraints (``scan_en`` held high, both clocks at 100 MHz), written the same way in a session of
       its own. With the kit's Liberty, a clock gate held open by ``scan_en`` passes no clock edge in OpenSTA, so time
       shift mode with the ``when`` condition of the ICG cells' falling arc removed, as the block's sign-off does.
   * - ``compositor_scan_chains.json``
     - the order of the 16 chains, flop by flop from ``scan_in[n]`` to ``scan_out[n]``, with each chain's clock,
       edge, length and whether it inverts
   * - ``compositor_slow.lib``, ``compositor_typical.lib``, ``compositor_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``compositor_pins.txt``, ``compositor_pins.csv``
     - the pin order above, pin by pin
   * - ``compositor_slow_latency.txt``, ``compositor_typical_latency.txt``, ``compositor_fast_latency.txt``
     - the clock latency at the registers above, written in the session of each timing model

Notes on the timing models:

- Each corner is written in an OpenROAD session of its own. With several corners loaded, the fast model can take the
  slow corner's clock-to-output, which would hide hold misses at the chip level.
- They are written from the hand-off SDC without its driving cells, because ``write_timing_model`` counts the clock
  port's driving cell into every arc. Port delays, loads and derates are left out of the arcs as well, so the chip
  applies its own.
- The SRAM has only a typical view, which serves all three corners, so arcs through the SRAMs are estimates. The
  platform has one set of extraction rules (the update one more), so the three corners of a database share its SPEF.
- ``VDD`` and ``VSS`` appear in them as inputs without arcs.

In the SDC, each port delay refers to the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), as the port budgets above assume.

The hand-off also carries the frozen and ECO databases with their timing and IR reports, the pin order above and the
SRAM power assumption.

Spare cells
-----------

The base of release 1.2, in progress and not yet signed off, holds 129 spare groups named ``spare_CC_RR_*`` (2,322
cells: per group four NAND2, four NOR2, two inverters, an AOI21, OAI21, AO22, XOR2 and buffer, one scan flop, a
TIELO and a TIEHI), so a later change can be made in metal alone (doc/specification.rst, Spare cells). In its netlist
the combinational spares have their inputs tied low and their outputs open, and each spare flop is clocked and in a
chain, so its chains are 809 to 815 flops long instead of 1.1's 801 to 808. An equivalence or ATPG setup at the chip
sees the spares as constant logic that drives nothing. Release 1.1's views have no spare cells.

Not yet done
------------

- The three databases are signed off in release-5 (release 1.2, commit f275f73), and their views were written in
  that run. The kit-update ECO's database differs from the frozen base by 25 threshold-voltage swaps and nothing
  else: no cell is added, moved or removed and no net is routed again (the sign-off's frozen check, with the goal
  nets_rerouted = 0). The metal-only ECO's database differs from the kit-update ECO's only in the wiring of 350 nets
  in metal and vias, which put 223 spare cells to use: no cell is added, removed, moved or resized, and its base
  layers, clock tree, ports, pins, pin order and outline are unchanged (its frozen check). Its function is the
  patched RTL's (the gaze clamp), not the frozen RTL's.
- No chip-level trial (flat timing of two instances, a mirrored instance, the real bump map) has been run here.
