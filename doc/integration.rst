Integration notes
=================

``compositor`` is the per-eye foveated layer compositor. It reads four layers over an AXI4 read port, takes its
configuration as packets on a command stream, and drives one 2,048 x 2,048 panel over a valid/ready pixel stream at
one pixel per clk_core cycle. The chip carries two instances, one per eye. Each is hardened flat in ASAP7 with its
twelve ``fakeram_256x128`` SRAMs inside. The RTL is frozen from commit 6d6eb18, and its floorplan fixes the die at
327.456 x 166.320 um (core 323.136 x 162.000 um).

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

An instance placed mirrored about the vertical axis swaps the west and east sides, which puts the clock entry at the
southeast corner.

Pin order
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - edge
     - order and coordinates
   * - west
     - to be filled from the placed design
   * - north
     - to be filled from the placed design
   * - east
     - to be filled from the placed design
   * - south
     - to be filled from the placed design

What the block assumes
----------------------

- NoC read latency is at most 400 ns from an accepted address to its first beat. The block is sized for that figure,
  with the worst inset fill landing 1.10 us into its 1.862 us line. Well above it, the first limit reached is the
  periphery share of 8 bursts in flight, which carries 4 KiB per round trip against a periphery rate of 4.4 GB/s and
  so runs short at about 4,096 B / 4.4 GB/s = 0.93 us.
- The interconnect returns read data in order for each ``arid``, as AXI4 requires, and may interleave IDs. The
  block's bursts stay inside one 512-byte block, so none crosses a 4 KiB page.
- The display interface paces output by ``pix_ready``. A frame needs 3.81 ms of the 8.33 ms at 120 Hz.
- Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output sees 4 fF.
- Port budgets count from the mean clock arrival at the block's registers, and their figures are in the Clocks
  section of doc/specification.rst. The timing views carry the block's clock insertion delay, so the chip times its
  side of each port against that arrival.
- The chip's bump pads are 16 um square and lie every 50 um for each rail in both directions, over the block. The block
  feeds its M9 straps from the whole pad footprint, and its IR figure rests on this.
- Each SRAM draws 3.0 mW, which is an estimate. The twelve make 36 mW of the 60 to 90 mW expected for the block.
- The static drop limit of 3% on each rail is this level's share. The chip adds its own drop on top.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - state
   * - GDS
     - to be produced by ``make handoff``
   * - LEF
     - to be produced by ``make handoff``
   * - Liberty, slow, fast and typical
     - to be produced by ``make handoff``, each corner in a session of its own
   * - netlist
     - to be produced by ``make handoff``
   * - SPEF
     - to be produced by ``make handoff``
   * - SDC
     - to be produced by ``make handoff``

The hand-off also carries the frozen and ECO databases with their timing and IR reports, the pin order above and the
SRAM power assumption.

Not yet done
------------

- Clock insertion delay is 365.1 ps at the clock-tree stage of run route-1 (placement parasitics), over the 350 ps
  limit, with 57.7 ps of skew. Routed figures follow from the clock-tree check on the final database.
- Power and IR drop have been measured only on an older database (run signoff-dry-1): 104.4 mW at the typical
  corner on the workload, and a VDD drop of 3.78%, which counts each SRAM at its Liberty power plus the 3.0 mW
  assumed here.
- The pin order report, the hand-off views and the kit update ECO have not been produced.
