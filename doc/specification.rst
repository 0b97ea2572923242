Foveated layer compositor
=========================

The compositor drives one 2,048 x 2,048 panel at 120 Hz from four premultiplied RGBA8 layers in memory. Each layer is
read at full resolution inside a 512 x 512 inset centred on the gaze point and at half resolution everywhere else. A 2x
bilinear upsampler rebuilds the periphery, a seam blender cross-fades inset and periphery across a ramp band at the
inset edge, and a four-layer over-blender composes the layers back to front into 30-bit RGB. Once a line's buffers are
full, the block sends one pixel per clk_core cycle.

Configuration arrives in-band as packets on a 32-bit valid/ready command stream and takes effect at line boundaries.
Pixel data is read over a 256-bit AXI4 read port in the clk_noc domain. The ports, packets, status bits, pipeline edge
table and pixel arithmetic are specified in doc/interface.rst, and this document does not repeat them.

The chip carries two instances, one per eye, so the block must close standalone. We harden it flat in ASAP7 as one
level with its twelve line-buffer SRAMs inside.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - level and top module
     - ``compositor``
   * - sign-off configurations
     - ``signoff/compositor.toml``, and ``signoff/compositor_eco.toml`` for the kit update
   * - clocks (SDC names are the ports)
     - ``clk_core`` 0.909 ns (1.1 GHz), ``clk_noc`` 1.25 ns (800 MHz), asynchronous to each other
   * - modes
     - ``func``, and ``shift`` (scan shift with both clocks at 10 ns and ``scan_en`` high)
   * - resets
     - ``rst_core_n``, ``rst_noc_n``, active low
   * - size parameter
     - ``LAYERS``, planned 4, accepted 3 to 4
   * - SRAM
     - ``fakeram_256x128`` (ASAP7 platform) behind the wrapper ``sram_256x128``
   * - other wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``

Units and data flow
-------------------

Read data enters at the AXI port in the centre of the north edge and crosses to clk_core in a data FIFO. Each 256-bit
beat is split into two 128-bit words, which a registered write bus carries west and east to a write-data register
beside each SRAM. On the read side, each layer lane (``layer_lane``) reads its SRAMs, upsamples the periphery and
blends it with the inset. The four lane outputs meet in the over-blender in the centre of the south band, and the
output FIFO at the east end drives the pixel port.

.. list-table::
   :header-rows: 1
   :widths: 34 26 8 11 11 10

   * - unit
     - modules
     - copies
     - planned cells
     - cells at trial synthesis
     - flip-flops and clock gates
   * - packet decoder
     - ``packet_decoder``, ``line_config``
     - 1
     - 4,000
     - 4,859
     - 2,103
   * - fetch scheduler, core side
     - ``fetch_scheduler``
     - 1
     - 5,000
     - 10,362
     - 1,935
   * - AXI read port and both CDC FIFOs
     - ``axi_read_port``, ``async_fifo``
     - 1
     - 6,000
     - 8,022
     - 2,645
   * - write bus, west and east branches
     - ``write_branch``
     - 2
     - (in line buffer)
     - 573
     - 286
   * - line buffer (3 SRAMs, write-behind, read, capture)
     - ``line_buffer``
     - 4
     - 10,000
     - 12,318
     - 2,800
   * - 2x bilinear upsampler
     - ``upsampler``
     - 4
     - 3,600
     - 4,694
     - 128
   * - seam blender with window and opacity
     - ``seam_blender``
     - 4
     - 11,200
     - 25,234
     - 896
   * - raster sequencer and credit issue
     - ``raster_control``
     - 1
     - 800
     - 542
     - 117
   * - four-layer over-blender with priority order
     - ``over_blender``
     - 1
     - 5,000
     - 7,861
     - 814
   * - pixel output FIFO
     - ``pixel_output``
     - 1
     - 2,000
     - 3,404
     - 1,105
   * - status flags, reset synchronizers, top
     - ``status_flags``, ``reset_sync``
     - 1
     -
     - 40
     - 9
   * - total
     -
     -
     - 47,600
     - 77,909
     - 12,838

Trial synthesis at ``LAYERS`` = 4 gives 77,909 cells and 10,290 um2 of cell area, 64% above the planned 47,600 cells.
The flip-flops came out near the plan (12,750, with the 88 clock gates counted among them in the table), and the
excess lies in the arithmetic: the seam blenders (band weights, window and opacity multiplies) are twice their
estimate, and the fetch scheduler's deadline compare across eight streams is twice its estimate too. The counts come
from ``flow/scripts/synth_units.tcl`` in run place-2. ``LAYERS`` = 3 would remove one lane and about a quarter of the
scheduler and over-blender (an estimated 63,000 cells left), but also three of the twelve SRAMs and a layer of the function, so we keep ``LAYERS``
= 4 and take these counts in place of the estimate. They lie within the specification's limit of 100,000 cells, which
leaves about 22,000 cells for the clock trees, hold buffers and repair. After the seam blender gained a register copy
for each channel (6d6eb18), synthesis counts 79,334 cells and 12,946 flip-flops and clock gates (run place-4).
At ``LAYERS`` = 3 the top has three lanes and nine SRAMs: the fourth lane stands in a generate block that only a
four-layer build has, where synthesis still names it ``u_lane_3`` (``flow/scripts/synth_canonicalize.tcl``).
No three-layer design has been synthesized through the flow or laid out; ``make layers3-elaborate`` reads it with the
flow's front end (run layers3-2).

Line buffers and fetch
----------------------

Each layer has two surfaces in memory: a half-resolution surface of 1,024 x 1,024 pixels for the periphery, and a
full-resolution surface of 2,048 x 2,048 of which only the inset window is read. A pixel takes 4 bytes, and an SRAM
word holds 4 pixels. Each layer owns three SRAMs of 256 words:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - SRAM
     - contents
     - fill
   * - P0, P1
     - half-resolution row j in P(j mod 2), 1,024 pixels in 256 words
     - row j+2 from the start of line 2j+1, complete before line 2j+3 starts (two line times)
   * - I
     - inset row y in half (y mod 2), 512 pixels in 128 words
     - row y+1 during line y, complete before line y+1 starts (one line time)

Upsampling is corner-aligned, as the bilinear reconstruction of the FPGA digital video camera thesis (section 3.2.2)
taken at a scale of two. Output line 2j reads row j only, and line 2j+1 reads rows j and j+1. Row j+2 replaces row j,
whose last reader is line 2j+1, so its fill writes each word only after line 2j+1 has read it (write-behind). The inset
half that row y+1 overwrites was last read by line y-1, so it is free for the whole of line y.

A line starts only when every enabled layer's rows for it are complete. Otherwise the raster waits and the sticky
``late_line`` status is set (the exemptions are listed under Resets).

The main rates follow from one pixel per cycle:

- A line takes 2,048 cycles / 1.1 GHz = 1.862 us, and a frame 2,048 x 1.862 us = 3.81 ms of the 8.33 ms at 120 Hz.
  The display interface sets the pace by ``pix_ready``, and the rest of the frame period is blanking.
- Each line needs 512 x 4 B = 2 KiB of inset per layer. A periphery row of 1,024 x 4 B = 4 KiB serves two lines, so
  it costs 2 KiB per line per layer on average. Four layers need 8 KiB + 8 KiB = 16 KiB per line.
- 16 KiB / 1.862 us = 8.8 GB/s. That is 34% of the AXI port's 32 B x 800 MHz = 25.6 GB/s, and 67% of the core side's
  drain. The fetch scheduler launches a 128-bit fill word in at most three cycles of every four, because one phase in
  four is kept for pixel reads, which gives 12 B x 1.1 GHz = 13.2 GB/s.
- The periphery fill window is 2 x 1.862 = 3.72 us for 16 KiB, and the inset window 1.862 us for 8 KiB. Each needs
  4.4 GB/s.

At the end of a frame, row 1022 (P0) is last read by line 2045, and row 1023 (P1) by line 2047. The next frame's row 0
still waits until line 2046 to start its fill, because its frame-level settings are known only from then (see
Configuration timing). It has lines 2046 and 2047, two line times as usual. The settings are copied when line 2046's
first pixel transfers at the pixel port, which at full rate trails the raster's own start of that line by the pipeline
and the output FIFO, under 50 of the 4,096 cycles. Row 1 fills behind line 2047 by the normal rule.

Fetch scheduler
---------------

The core-side scheduler keeps eight streams, one inset and one periphery stream for each layer. Surface bases and
strides are multiples of 512 bytes, and the inset's left edge is a multiple of 8 pixels (one 32-byte beat), so an
inset row can start anywhere in a 4 KiB page. We cut bursts at each 512-byte address boundary, which keeps it
inside one page. A periphery row then takes 8 bursts of 16 beats, and an inset row 4 bursts when it starts on a
512-byte boundary and 5 otherwise.

Each burst carries a deadline, the line at whose start its data must be complete. A burst is eligible once the SRAM
words it will write are free: an inset burst from the start of line y, and a periphery burst once line 2j+1 has read the
32 words it overwrites, which takes 256 output pixels of that line. The scheduler works as follows:

- Among the eligible bursts, it issues the one with the earliest deadline. A burst that is not yet eligible never holds
  back one that is.
- Ties go to inset streams, then to the lower layer.
- At most 24 bursts are in flight, and periphery streams hold at most 8 of them.
- ``arid`` is the layer number, so data returns in order within a layer. The core side keeps one queue of issued
  bursts for each layer to steer each beat to its SRAM words.
- A beat with an ``rresp`` error is written as transparent black and sets the sticky ``axi_error`` status.

Requests cross to clk_noc in a small request FIFO, and return beats (data, ``rresp``, ``rid``, ``rlast``) cross back in
a 256-bit data FIFO of 8 entries.

We size the in-flight limits against an assumed NoC read latency of at most 400 ns from an accepted address to its
first beat, with each address taken within 16 clk_noc cycles of its presentation (doc/interface.rst, Memory and AXI
reads):

- To keep the drain busy through that latency, 0.4 us x 13.2 GB/s = 5,280 B, or 11 bursts of 512 B, must be in flight.
  The cap of 24 leaves room above that, and bounds the outstanding data at 24 x 512 B = 12 KiB.
- The inset bursts for line k+2 become eligible when line k+1 starts. In the worst case 8 KiB of inset in 20 bursts
  sits behind the 8 periphery bursts (4 KiB) already in flight. It lands within 0.4 us + 12 KiB / 13.2 GB/s = 1.33 us
  of the line start, against 1.862 us, which leaves 0.53 us.
- The 28 bursts exceed the cap, so 4 inset bursts wait. They are issued as the first 4 periphery bursts retire, at
  0.4 + 2 KiB / 13.2 GB/s = 0.56 us, and their data begins at 0.96 us. The data issued ahead of them drains until at
  least 0.4 + 10 KiB / 13.2 GB/s = 1.18 us, so the drain does not pause and the 1.33 us figure holds.

Configuration timing
--------------------

The decoder assembles each packet whole and checks it before it writes anything. A
packet that passes is written into a shadow set of settings. A packet that fails is discarded alone and sets
``cmd_error``. The raster sequencer copies the shadow set into the working set once a line, so a packet accepted before
line k governs line k+2 onwards. The sampling point is the transfer of line k's first pixel at the pixel port, because
an internal line start cannot be observed at the ports when the display stalls.

The settings fall in two groups:

- Line-level settings (gaze, blend band width, windows, priorities, opacity and the background colour) change at any
  line boundary.
- Frame-level settings (layer enables and surface addresses) change only at the first line of a frame, by the same
  rule applied to that line.

Because the inset fetch for line k+2 starts at line k+1, the scheduler holds the new inset a full line before it
fetches, and no burst already issued becomes stale. The windowed blend with per-window priority follows the video
processor OSD thesis (sections 1.2 and 1.4). The packet formats, the sampling rule and the inset, band and window
arithmetic are given in doc/interface.rst. A ``run`` control starts frames, which then follow each other without a gap.

Pixel pipeline
--------------

The pipeline runs from the SRAM read to the ``pix_data`` register at the east pins. Each unit keeps its stages next to
the data it works on:

.. list-table::
   :header-rows: 1
   :widths: 22 55 23

   * - unit
     - stages
     - place
   * - line buffer
     - SRAM read with address and enable from registers at the macro, then word select into the capture register
     - north band, macro channel
   * - upsampler
     - horizontal and vertical interpolation
     - lane
   * - seam blender
     - seam blend and opacity as two weighted products (weights made ahead from the raster position), window mask,
       lane output register
     - lane
   * - over-blender
     - four over stages of two cycles each, inputs chosen by priority
     - centre, last stage at the east end
   * - pixel output
     - 32-entry FIFO and the ``pix_data`` register, which an empty FIFO writes directly
     - east

The edge count from the SRAM read to ``pix_data`` and its limit are tabulated in doc/interface.rst, and an assertion in
the pipeline checks the depth in simulation. The raster sequencer issues a pixel only when the output FIFO has a free
place for it, so ``pix_ready`` stalls neither the lanes nor the blender and reaches only the FIFO and the credit
counter.

Resets
------

Each reset is synchronized in its own domain (``reset_sync``) and distributed as timed logic through a registered tree.
Flip-flops have synchronous reset only, because the ASAP7 scan flops have no asynchronous reset, and only control state
is reset. While a domain is in reset, none of its ports accepts a transfer.

- A core reset alone clears the configuration and stops output. The decoder then discards words up to and including
  the first ``cmd_last``, so the sender opens with a one-word null packet. The NoC side issues no new burst. An address
  already presented is held until ``axi_arready`` takes it, and counts as outstanding from the cycle ``axi_arvalid``
  rose. The beats of all outstanding bursts are accepted and dropped, and the NoC side resumes once the core side is
  out of reset and nothing is outstanding.
- ``rst_noc_n`` is the AXI link's reset, so the interconnect is reset with it and nothing is outstanding afterwards.
  The core side sees it through a synchronizer, drops its queues of issued bursts and issues again each fill that
  had not completed. No wrong pixel is sent. ``late_line`` is set only if a line start is actually delayed.
- Both CDC FIFOs are emptied while either domain is in reset. Their pointers are not on the domain resets. A reset of
  either domain starts a clear handshake, in which both sides stop, both pointers are cleared, and neither side resumes
  until both read zero. No Gray pointer can then jump while the other side samples it.
- Only the first line after ``run`` or after a core reset is exempt from ``late_line``. It waits for its first fill
  without setting it.

The cycle-level behaviour at each port during and after a reset is given in doc/interface.rst.

Floorplan
---------

The outline is a 2:1 rectangle, long side east to west, at 54% utilization, and it is fixed at RTL freeze. We size it
as follows:

- Macros: 12 x 16.72 um x 84 um = 16,853 um2.
- Cells: 10,410 um2 at the floorplan of run place-4, after synthesis and the removal of dead logic. Scan swaps each of
  the 12,842 flip-flops to SDFHx1 (0.3645 um2 against 0.2916), which adds 936 um2, so 11,346 um2 in all. The 54%
  counts the swapped cells.
- Core: (16,853 + 11,346) um2 / 0.54 = 52,220 um2. ``flow/scripts/outline.tcl`` rounds the width to whole steps of
  0.432 um and the height to steps of 2.16 um (rows of 0.27 um and M4 tracks of 0.048 um), which gives a core of
  323.136 um x 162.000 um (52,348 um2, 53.9%) and, with a margin of 2.16 um, a die of 327.456 um x 166.320 um.

The plan sized the core at 302 um x 151 um from an estimate of 7,000 um2 of cells. Trial synthesis replaced it.

The RTL is frozen from commit 6d6eb18. Two later changes synthesize to the same four-layer netlist: f275f73 sizes
the pipeline-depth assertion by ``LAYERS`` (run layers3-1), and 363e5df builds the fourth lane only at four layers
(run layers3-2). Its floorplan (run place-4) fixes the outline, which joins the locked limits:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - outline
     - width
     - height
   * - die
     - 327.456 um
     - 166.320 um
   * - core
     - 323.136 um
     - 162.000 um

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, written in its commit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - north row
     - all twelve SRAMs, upright and flush with the north edge, in facing pairs (MY with pins east, then R0 with pins
       west) around a shared channel of 8 to 10 um that holds the capture, write-data and address registers
   * - west half of the row
     - layers 0 and 1, each layer's P0, P1 and I side by side
   * - east half of the row
     - layers 2 and 3, in the same order
   * - centre gap (25 to 35 um)
     - the AXI pins, the clk_noc domain and the root of the write bus
   * - south band (about 77 um)
     - each lane under its own SRAMs, the scheduler, sequencer and over-blender in the centre, the decoder at the west
       end beside the command pins, the output FIFO at the east end beside the pixel pins

In run place-4 the row takes 12 x 16.74 um (the SRAM width rounded up to whole sites) = 200.9 um of the 323.136 um.
The six channels are 8.964 um each (53.8 um) and the centre gap 30.240 um, which leaves margins of 19.116 um at the
west and east ends, where the rows beside the SRAMs are long enough for taps. The south band is 162 - 84 = 78 um less
the macro halo.

The AXI ports and ``clk_noc`` and ``rst_noc_n`` are 322 pins. On M5 and M7 at two tracks a pin (96 nm and 128 nm), a
30 um gap offers 312 + 234 = 546 places, so the pins take 59% of them.

The SRAMs block M1 to M4 only, so signals may cross them on M5 to M7. Signals use M1 to M7, and M8 and M9 carry only
power. The floorplan, macro placement, pins, power grid and clock trunk are our own scripts, which find the macros and
lanes by instance name. A floorplan check script holds the placed design to the utilization, keep-outs, pin sides,
macro orientation, scan chains and routing layers.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a later change of function can be made in metal and vias alone. Before
global placement, ``flow/scripts/spare_cells.tcl`` lays a grid over the core with the largest pitch that divides it
into steps of at most 20 um (17 x 9 cells of 19.008 um x 18.000 um) and puts one group into each grid cell that rows
cover for at least a fifth: the south band, the channels between the SRAMs, the centre gap and the west and east
margins. Each cell of a group goes to the free site nearest the grid cell's centre, so a group fills a few rows
around it, and the group is locked before the placer runs. With a group at most 13.1 um from any point of its grid
cell, every logic cell has one within 15 um.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - connection
   * - NAND2x1, NOR2x1
     - 4 each
     - inputs on the group's TIELO, output open
   * - INVx1
     - 2
     - the same
   * - AOI21x1, OAI21x1, AO22x1, XOR2x1, BUFx2
     - 1 each
     - the same
   * - SDFHx1
     - 1
     - D on the TIELO, SE on ``scan_en``, clock and chain as below
   * - TIELOx1, TIEHIx1
     - 1 each
     - the TIEHI output is free for a change that needs a one

Every spare is LVT and of a kind that both the platform and the kit update allow. The spare flop takes the clock of
most of the 16 registers nearest to it (``flow/scripts/spare_clock.tcl``, at the chain stitch), so the tree builder
hangs it on a leaf of those registers, and it is stitched into the chains like any other flop. An unclocked spare
flop would fail ``check_setup`` and the sign-off's constrained check, and one put to use later would be unscanned.
The combinational spares and their tie nets are marked dont_touch after the supplies are connected (a dont_touch cell
is skipped by global connection), so repair leaves them alone. The spare flops are not marked, because the tree
builder stops on a dont_touch flop (ODB-0370). The flavour ECOs skip every ``spare_*`` cell, and
``checks/spare_cells.py`` fails a database in which a spare has another master, a missing member or an input off its
tie net. It also gives the readiness figures: spare gates and flops in every 40 um x 40 um window of the logic area
(windows in 10 um steps whose rows cover at least half of them), against an aim of 30 gates and 4 flops, and the
largest distance from a logic cell to a group.

Clocks
------

``clk_core`` enters at the southwest corner, where the chip's clock spine ends. A buffered trunk of two SLVT BUFx16f
stages about 110 um apart runs east along the south edge and north up the centre line to the root of an H-tree,
216 um in all, and the root drives four taps, one for each quadrant. The south taps stand in the south band and the
north taps in the middle channel of each half of the SRAM row, never over an SRAM. The trunk routes on M6 and M7
under a non-default rule with double spacing. The double width of the plan is not legal there, because the deck
forbids M6 and M7 widths that are even multiples of the minimum (M6.W.3, M7.W.3), so the rule takes 0.16 um on M6 and
the minimum width on M7, where a wider wire also breaks V6.M7.AUX.2 at its vias.

Below each tap our own tree has three levels of SLVT buffers, each level a set of groups found by halving the sinks'
box along its longer side:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - contents
   * - split
     - four BUFx16f below each tap, so that no net of the tree spans a whole quadrant, and more while a split group
       spans over 100 um (width plus height)
   * - branch
     - BUFx16f, each driving at most 12 leaf buffers and clock gates within 40 um (width plus height)
   * - last
     - a clock gate (ICGx5) for up to 16 gated registers, or a leaf buffer (BUFx12) for up to 20 free registers,
       each group within 40 um (width plus height)

Every clock gate of the netlist is cloned for each group of its registers. So gated and free registers see the same
number of stages, and no tree hangs below a gate. The 88 gates of the netlist become 1,096 gate cells. A gate and its
clones take their enable and test enable through buffers of their own (BUFx4f), one for each group of up to 8 nearby
clones within 40 um. In release 1.0 the clones shared the nets that the resizer had buffered, and 13 test-enable pins
of one return-FIFO gate routed to 316 ps of slew at the fast corner, 4 ps under the limit, which the kit update then
broke. ``clk_noc`` gets the same kind of tree from a root buffer at its pin in
the centre gap, and the stock tree builder builds nothing.

After the tree, each branch (a gate with its registers, or a leaf buffer with its registers) whose registers see the
clock earlier on average than the latest branch of its clock gets delay buffers (BUFx4) in front of it, as many as fit
whole into the difference. The first round places at most one buffer on a branch, later rounds use the step measured
on that branch, and a branch that ends up later than the target loses its last buffer again. Placement estimates model
every clock wire on M5, so after global route the branches are balanced once more on global-route parasitics. There
the target is the latest branch without delay buffers, later branches lose buffers and earlier ones gain them.

The plan let the stock builder grow the local trees below the taps. Its binary tree put three or four levels between
a tap and a gate, and a tree below each gate added more, which gave 646 ps of insertion and 239 ps of skew in run
backend-1. The structure above was chosen at the tree stage from the arrivals of eight variants (run cts-1). The
insertion delay of the chosen structure, at the latest register of the slow corner with placement parasitics before
balancing, is made up as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - stage
     - arrival at its output
   * - port driver and first trunk buffer
     - 29 ps
   * - second trunk buffer and H-tree root
     - 132 ps
   * - H-tree wires and tap
     - 196 ps
   * - split buffer
     - 255 ps
   * - branch buffer
     - 300 ps
   * - clock gate, at the register
     - 353 ps

The plan's budget of 310 ps had no level between the taps and the gates. On the routed database of run route-1,
with extracted parasitics, the latest sink arrives at 326.2 ps and the skew is 77.3 ps, within the 350 ps and 80 ps
limits. The pass of run signoff-3 grouped branches by count alone and splits without a span; one gate clone then hung
on a branch buffer 37 um away and its four registers arrived at 356 ps (skew 100.7 ps), while every other register
arrived by 303.9 ps, and split nets of up to 159 um left 0.34 ns of slew at three branch inputs. The span limits on
branch and split groups came from that run (cts-2). Routed in run signoff-4, the latest register arrives at
343.3 ps and the skew is 73.4 ps at the slow corner, and the ``clk_noc`` port skew is at most 10.5 ps. Skew is at most 80 ps over all sinks, SRAM
clock pins included. The SRAMs have only a typical view, with a 50 ps hold time and a 10% derate at every corner. We
hang their clock pins on the register tree, each through a buffer of its own, at a point up to 40 ps ahead of the
mean of its input registers but never before the clock's earliest flip-flop, where an SRAM pin would widen the skew.
The target keeps 10 ps from that bound, or half the window where the window is narrower. The feed is picked on
placement estimates after the tree and again on global-route parasitics, and the flavour of the SRAM's buffer trims
the last few picoseconds. The global-route hook stops if a pin lands outside the bounds. In release 1.0 four SRAM pins
arrived before the earliest flip-flop and set the skew (run facts-1); feeding the pins from split-level points was
tried and put aside (run cts-4).

On route-3 the west-north tap's registers arrive 15 to 20 ps after the other taps' and set both the insertion delay
(343.3 ps) and the skew (73.4 ps). Each north tap drives seven or eight split buffers over about 190 um, and the split
inputs there arrive 29 ps later on average than in the south, where a tap drives four over about 125 um (run cts-3).
Dividing the north taps into groups at the centres of their splits raised the balance target by 27 ps at the tree
stage and was dropped. Since release 1.1 the tap nets take the trunk's wider rule, and the second balance on
global-route parasitics spreads the registers less. Routed in run respin-1, the west-north tap's flip-flops average
311.6 ps against 304.9 to 312.8 ps at the other taps, the latest arrives at 333.1 ps and the skew is 48.5 ps. In
release 1.1 (run release-4) the west-north tap's flip-flops average 313.1 ps against 303.6 to 312.8 ps at the other
taps, the latest arrives at 337.4 ps and the skew is 52.1 ps. The kit update adds about 7.7 ps of insertion (run
whatif-4), which the ECO takes back by making the clock gates of the latest branches SLVT (Kit update ECO below):
339.7 ps and 47.5 ps on the ECO database.

Global route can send a leaf clock net far round a crowded region. In run release-3 a return-FIFO gate clone's net
ran 112 um for 35.5 um of half-perimeter, because one of its flops sat 22 um east of the others across a region
whose horizontal tracks were full, and its seven flops saw 99.9 ps of clock slew at TT against the 60 ps limit. Run
respin-2, without the tap rule, detoured two other return-FIFO clones the same way, so the rule is not the cause.
The global-route hook therefore measures each leaf clock net (a gate or buffer driving only flip-flops) on the
router's guides before the second balance. A net longer than 1.8 times its half-perimeter plus 10 um gives the flops
beyond its widest gap to a copy of its gate or buffer, placed among them with the same inputs, and the changed nets
are routed again, for up to two rounds; the hook reports any detour left after repair. On release-2's and
release-3's routed databases no other gate net meets that rule. In release 1.1 (run release-4) the hook split three
return-FIFO gate-clone nets, none was left after repair or once routed, and the worst clock-pin slew at TT is
43.1 ps (45.4 ps on the ECO database).


Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels out of them. What the
port budgets leave inside the block:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - interface
     - time inside the block, before OCV
   * - command (500 ps)
     - 909 - 27 - 500 = 382 ps
   * - pixel (365 ps)
     - 909 - 27 - 365 = 517 ps
   * - AXI4 (560 ps)
     - 1,250 - 38 - 560 = 652 ps
   * - status and resets (half the period, 455 ps)
     - 909 - 27 - 455 = 427 ps
   * - scan, shift mode (40% of 10 ns)
     - 10,000 - 27 - 4,000 = 5,973 ps

Each port has its register next to its pin, with at most a gate between, so these leave ample room. What binds is
that each port register lies within 5% of the period of its clock's mean arrival, with at least 30 ps allowed (45.5 ps
on ``clk_core``, 62.5 ps on ``clk_noc``), which the local trees must hold at the pin registers on all four edges.

Scan
----

Full scan uses 16 chains, balanced by flop count. No chain mixes the two clocks, and none ends on a synchronizer's
first stage. In run place-4 the 12,842 flops form 3 chains of 808 in the clk_noc domain (2,424 flops) and 13 chains of 801 or
802 in the clk_core domain (10,418 flops), so a load takes 808 shift cycles, or 8.1 us at 100 MHz.

Flops are swapped to SDFH and stitched by location with our own script, because scan replacement fails on ASAP7.
That first stitch only serves placement. After global route, once the clock tree has been balanced again, the chains
are stitched afresh from the tree's arrivals. Each clock's leaf branches (a gate clone or a leaf buffer with its
flops) are ordered along a Hilbert curve through their centroids and cut into chains of equal length, so a chain
covers one compact region. Inside a chain the branches run from the latest mean arrival to the earliest, so that a
shift hop launches no earlier than it captures, and inside a branch the flops follow the curve. The head and the tail
of each chain are port registers, so they are picked within about 2 ps of the clock's mean latency at every corner,
and only the hops into and out of them may run the other way. Hold is repaired only after this restitch. Each
scan_in pin then passes two HB4xp67 delay cells, the port buffer and one after it, kept from resizing through the
repairs: a head picked near the mean at global route was clocked 36 ps after the port delays' reference once routed
(run spare-2), beyond one delay cell. The flow times these paths at clk_core for their hold; their setup at that
clock is not met and is left, since they move data only in shift, which the sign-off times at 100 MHz. The order
is written to the chain report and handed off with the views. Clock
gates are ``clock_gate`` wrappers around an ICG cell with its test enable on ``scan_en``, one for each register bank
with an enable (capture registers, write-data registers, configuration, FIFO entries, pipeline stages). The RTL keeps
banks large, so that the netlist has tens of gates rather than hundreds, and the clock tree clones each gate for every
group of 16 registers (see Clocks).

The chains are checked by our own simulation, which traces each chain in the routed netlist and shifts a
pseudo-random pattern in and out of it on its own clock. Every stage inverts, so a chain of even length passes the
pattern unchanged and one of odd length inverts it.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layers
     - use
   * - M1, M2
     - cell rails
   * - M5
     - straps, including one over each SRAM to join its M4 supply pins
   * - M6, M7
     - straps, M7 tying each M8 strap to the M5 and M6 straps below it
   * - M8, M9
     - mesh, fed from the bump pads

Without M7, M8 and M9 would reach the lower straps only where they cross them. The M6 to M7 vias get a cut pitch
that meets the kit's via spacing rule, which the tool's default arrays break.

We assume 3.0 mW for each SRAM, as an estimate, and 60 to 90 mW in all. Over the 45,602 um2 core of the plan that
is 1.3 to 2.0 W/mm2, and over the 52,348 um2 core of trial placement 1.1 to 1.7 W/mm2. The static drop limit is 3% on each rail, which is this level's share of the chip's budget.

The grid is fed at the chip's bump pads, which we assume are 16 um square and lie every 50 um for each rail in both
directions. Each pad feeds about 50 x 50 um = 2,500 um2, or 5 mW and 7 mA at 2 W/mm2 and 0.7 V, and the core holds
about 6 x 3 = 18 pads per rail. M9 is thin, so we model each pad as feed points on all the M9 straps under its whole
footprint. On this kit a grid fed at one point per bump, bumps 50 um apart, gives 2.7% at 1.6 W/mm2, which scales
to 2.7 x 2.0 / 1.6 = 3.4% at our density, over the limit. Fed on the straps under the whole 16 um pad, the same grid
gives 1.3%, which scales to 1.3 x 2.0 / 1.6 = 1.6%, about half the limit.

The sign-off configuration places the pads with their centres at x = 12.5 + 50i, y = 20.5 + 50j um for VDD and
25 um further in both directions for VSS, 21 and 18 pads whose centres lie on the core, and feeds each M9 strap of the
rail under a pad at points 2 um apart (scripts/bump_sources.py).

The power figure of the sign-off configuration (``power.macro_mw``) is the locked 3.0 mW, and we keep it. The sign-off
adds it to each SRAM's own Liberty power, which is about 3.2 mW on the workload, so the power and IR runs count about
6.2 mW an SRAM, 74 mW for the twelve, where this specification assumes 3.0 mW, 36 mW for the twelve. Both figures
therefore bound the specification's case from above, by about 38 mW of power. On the database of the pinned
outline the drop is 1.97% on VDD and 1.60% on VSS (run signoff-4); with one feed point per bump the same grid read
3.85% on route-1 (run signoff-1).

Timing and threshold voltage
----------------------------

At the slow corner (SS, 0.63 V, 100 C), 909 ps less 27 ps of setup uncertainty leaves 882 ps, and the 5% OCV derates
take about 50 ps more from a full-length path, so a clk_core stage has about 830 ps. Trial placement must come within
5% of the period. Hold uses 8 ps of uncertainty and is also met at the fast corner. The plan held back 20 to 30 ps of
setup for the kit update's heavier wires. The routed design leaves 15.2 ps at the slow corner, and the update takes
17.7 ps of it (run whatif-1), so the kit-update ECO repairs setup to 10 ps and hold to 5 ps by flavour swaps (Kit
update ECO below). The 5 ps of hold also covers the 4 to 6 ps by which hold inside a block has read worse in flat chip
timing.

Hold and slew are repaired at global route, hold with 10 ps of margin and slew to 30% below the 0.32 ns limit, because
the routed wires come out slower than their estimate there. The same repair cuts every net longer than 100 um with
buffers (``GLOBAL_ROUTE_MAX_WIRE_UM``): on long resistive nets the global-route estimate read under two thirds of the
routed slew, so that run spare-5 failed the limit on a 141 um net from a BUFx3 (328.6 ps routed, under 150 ps
estimated) and on the return FIFO's test-enable nets from BUFx24 repeaters (up to 329.9 ps at FF, 191.9 ps estimated),
and no margin on slew alone reaches those few without buffering every net. Paths from input ports are repaired as if
each input's minimum delay were 15 ps earlier (``INPUT_HOLD_GUARD_PS``): the repair reads a copy of the SDC with those
delays and the SDC itself afterwards, since run spare-3's AXI read-data inputs, one or two cells to registers clocked
24 to 36 ps after the port delays' reference, lost about 12 ps of hold from global route to the routed database.
Before the repair, each register output net whose loads read over 180 ps of slew with placement parasitics gets a
BUFx4f at its driver (``REGISTER_NET_SLEW_PS``), because the kit-update ECO can make a driver faster only by flavour
and the update bars SLVT flip-flops: in runs spare-3 and spare-4 a 92 um net from a flip-flop read 193 ps there, 303.7
ps routed at the slow corner and 330.1 ps under the update. The last few picoseconds of hold are mended on the routed
database by the hold ECO, which first swaps cells on each path under 15 ps of setup one flavour faster, and then swaps
cells on a missing hold path one flavour slower (SLVT to LVT, LVT to RVT) until the path has 7 ps, keeping 10 ps of
setup on every path it slows. A swap of a clock buffer on the launch side delays the capture clock of other paths, so
the endpoints under the margin are listed again after each pass, up to four passes. The global-route repair stops at 0
ps of setup, and release 1.1's frozen database signed off at +9.9 ps. In this kit the three flavours of a cell differ
only in their implant layer, so no wire moves. The ECO times one corner a session, as the sign-off does, because the
port delays refer to the register nearest each corner's mean clock arrival.

- Flip-flops, clock gates and the delay buffers of the clock tree are LVT. The buffers of the trunk and the trees
  below the taps are SLVT, 438 cells in all.
- Logic is RVT and LVT, with SLVT only on paths that need it, at most 25% of the cells.
- The platform's bar on ``*xp*`` cells stays, except for the HB delay cells that hold repair needs.

The bar matters to the ECO. Eighteen xp33 functions (AOI222xp33 and OAI333xp33 among them) have no cell of the same
function in another size, so a frozen design that used them could not be swapped clean.

Kit update ECO
--------------

scripts/kit_update.py derives the update from the installed kit at build time (``make kit-update``). It finds the
barred cells by reading the kit's Liberty (every xp33 combinational cell in the three flavours and every SLVT
flip-flop, 116 cells), and writes under build/kitupdate a copy of the platform's layer RC and of its OpenRCX rules
with capacitance per unit length raised by 10% on M1 to M4 and 6% on M5 to M7. Resistance and every other value stay
the kit's.

The frozen design's RTL and scripts stay as they are, so make still rebuilds its database. The ECO (``make kit-eco``,
flow/eco.mk) starts from a copy of the frozen routed database before fill, in a build folder of its own. It swaps
threshold-voltage flavours, which in this kit share their layout, so no cell moves, no wire is routed again, and the
outline, pins and macros stay exactly as frozen. Release 1.0 also split one slew-limited net with a new buffer where
filler cells stood and routed the block again in detail (steps 2 and 7 below). Since release 1.1 the frozen flow
buffers that net's loads at their cause, so the split is off (``KIT_ECO_SPLIT = 0``) and stays in the script as a
fallback. Every session times with the update's extraction, one corner a session:

1. Each barred instance is replaced by an allowed twin of the same layout (an SLVT flip-flop by its LVT twin). An
   xp33 cell has no such twin, so the step stops on one. The frozen design bars every xp cell but the HB delay cells,
   and its flip-flops are LVT, so it has none.
2. At the fast corner, each net with pins over 310 ps of slew is split (scripts/eco_split.tcl): its sinks farther
   from the driver than half the farthest move to a new BUFx6f_ASAP7_75t_L on the run of filler cells nearest their
   centroid. In trials on eco-2's database (not kept), the router's incremental mode, with the block's own wiring
   kept, read that wiring as about 946,000 violations in its first pass and did not converge, so the step removes
   every signal wire, and the block is routed again in detail from the kept global route (the new net from an
   incremental global route), then repairs antennas as the flow does. It stops on any router violation, unrouted net
   or illegal placement left. On the frozen database this is one net, the test-enable net of the return FIFO's gate
   clones (run eco-3). The router reported no violation, but the sign-off found 38,092 breaks of the technology LEF's
   rules (31,133 of them minimum area on M2) and 29,150 DRC markers (26,909 of them V1 enclosure by M2) in its
   database (run eco-4): written after an extraction in the same session, the database had lost every patch rectangle
   of the router's wires (probes drt-1 and rcx-1). The route now runs in a session of its own (scripts/eco_route.tcl)
   that writes the database before it extracts. Routed so in run eco-6, the database kept all 146,612 patch
   rectangles, the router left no violation and no pin over 310 ps, and the sign-off's routing item passed.
3. Clock gates whose registers arrive after 335 ps at the slow corner are made SLVT, which brings the latest gated
   branches in by a few picoseconds.
4. The driver of each pin still over 310 ps of slew at the fast or the slow corner is made one flavour faster. A
   flip-flop driver has no faster flavour under the update; the base buffers such nets (above).
5. Cells on each path under 10 ps of setup at the slow corner are made one flavour faster, registers excepted.
6. The hold ECO of the frozen flow then runs at the fast, typical and slow corners with 7 ps of hold margin and 5 ps
   of setup margin.
7. With step 2, short path ends that the GDS merge would join are removed (scripts/wire_ends.py): where the
   router ended a path with a segment of a few nanometres and zero extension, KLayout's DEF reader joins it into the
   segment before it and the GDS loses 6 nm of metal (run eco-3, 20 places). The script removes the point between the
   two segments only where the net's metal stays the same, which it checks net by net, keeping the router's patch
   rectangles; a point whose removal would change the metal is kept and reported (2 of 20 in run eco-6, whose GDS
   merge then joined no path).
8. The stock finishing steps fill, extract and stream the ECO database with the update's layer RC and rules, and
   the step stops if the merge still joins a path.

The ECO signs off under ``signoff/compositor_eco.toml``, with the same limits, the update's rules in every corner, and
a ``[frozen]`` table whose start is the frozen routed database and which keeps the ports, pins and their order, the
outline, the placement and the logic. Its own checks are the barred-cell count (zero on the ECO database), the
clock-tree check and the SLVT share, each with its own row in signoff/pending while it misses. Any RTL or test change
would go in as a patch in eco/, which make applies to a copy; none has been needed.

Margin for the update
~~~~~~~~~~~~~~~~~~~~~

We timed route-3's database (the tree with span limits) with both sets of rules before deciding how the limits are
kept after the ECO (run whatif-1). The update costs 7.3 ps of insertion delay and 1.7 ps of skew, 17.7 ps of setup at
the slow corner, 0.7 ps of hold at the fast corner and 15 ps of slew on the worst pins. The frozen tree leaves 6.7 ps
of insertion, and setup at the slow corner leaves 15.2 ps, so margin alone does not carry the update, and lowering
insertion in the frozen tree failed twice at the tree stage (runs cts-3 and cts-4). We therefore keep the limits with
the repair steps above, which the trial on route-3's database shows to be enough for clock, setup and hold (run
eco-1):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, kit's rules
     - frozen, update's rules
     - after the ECO (release-2)
   * - clk_core insertion delay (limit 350 ps)
     - 343.3 ps
     - 350.6 ps
     - 344.3 ps
   * - clk_core skew (limit 80 ps)
     - 73.4 ps
     - 75.1 ps
     - 69.1 ps
   * - setup WNS, slow corner
     - +15.2 ps
     - -2.5 ps
     - +10.9 ps
   * - hold WNS, fast corner
     - +4.1 ps
     - +3.4 ps
     - +5.2 ps
   * - worst slew, fast corner (limit 320 ps)
     - 316.0 ps
     - 331.0 ps
     - 255.8 ps

Flavour swaps do not recover the slew: the 13 pins over the limit are test-enable pins of the return FIFO's gate
clones, on one net whose slew is set by its wire, so a faster driver takes off only 1.2 ps (run eco-2, 329.8 ps).
Splitting the net in step 2 mends it, and the block's new detailed route is clean when written before any extraction
(run eco-6). In release-2 the worst pin of that net reads 255.8 ps at the fast corner, and the ECO database's
sign-off passes. Release 1.1 fixes the net at its cause in the frozen flow, where every clone group's enable and
test enable now has buffers of its own (Clocks). On respin-1's routed database the worst slew at the fast corner is
273.5 ps, and 288.3 ps under the update, so the ECO no longer needs the split (design review row 21). In release 1.1
(run release-4) it is 260.4 ps, and 262.8 ps under the update (run whatif-4); the ECO swaps 36 cells and routes no
net again.

Metal-only ECO
--------------

The gaze clamp (the patch in eco/) goes into the kit-update routed database with spare cells only, so the base
layers stay as they are. scripts/meco_source.py applies the patch to a copy of the sources in build/meco/src
(``make meco-source``), which the ECO's sign-off reads as its design, and flow/meco.mk then runs three steps, each in
a session of its own (``make meco-prove``):

1. scripts/meco_derive.py derives the edits and writes them as a Tcl script.
2. flow/scripts/meco_apply.tcl applies them and writes the database. The session reads no library, extracts nothing
   and times nothing, because a database written after an extraction in the same session loses the router's patch
   rectangles (Kit update ECO, step 2). The new connections are routed in a later session.
3. scripts/meco_prove.py proves the written database against the patched RTL and lists the nets whose pin list
   differs from the input database.

Models of the decoder
~~~~~~~~~~~~~~~~~~~~~

The derivation works on three models of the decoder, each cut at its registers:

- the database: every register and clock gate under ``u_packet_decoder/``, traced back through the logic cells (with
  their Liberty functions) to registers, ports and tie cells. An SDFH register holds the value at its D pin and
  drives the complement at QN. The decoder's ``rst`` is the state of ``u_reset_core/rst``.
- the frozen RTL and the patched RTL, each synthesized alone by yosys as the flow does before mapping (slang, arrays
  mapped to registers, registers named after the wires that they drive).

Registers pair by name. The points compared are the next state of each register, the enable of each clock gate (each
clone too) and the ``cmd_ready`` port. Scan is off (SE low) in every model, because the RTL has no scan path, and the
ECO does not touch an SE or SI pin. The database is first proved equal to the frozen RTL at every point, which also
checks the extraction. A point whose function differs between the two RTLs is shown by a simulated input at which it
differs, and every other point is proved unchanged.

Patch
~~~~~

For each changed point we go back from its pins through repair buffers as long as a buffer serves that point only,
so that the buffers and the hold delay that they carry stay in the path. The loads at the top of that chain move to
the new function. Two networks are built for each point:

- the patched RTL's logic, cut wherever an existing net of the database carries the same function or its
  complement,
- the old function joined with a product of at most five existing nets, ``old | P`` where the change only adds ones
  and ``old & ~P`` where it only removes them.

Cut points and products are chosen on 8,192 random inputs and then proved point by point. An input at which a proof
fails joins the simulated ones, and the choice is made again. ABC maps the networks onto the spare masters alone.
Each spare costs 1 + 0.1 (4 / n - 1), where n is how many of its master a group holds, so that the mapper saves cells
first and scarce kinds second. An inverter of a net whose complement exists is replaced by that net. Of three sets
(every point's cone, every point's product, each point's cheaper network) the cheapest is kept.

Each cell is then given the nearest free spare of its master to a position averaged from the pins that it connects,
in a fixed order. A spare is free while its output drives nothing and its inputs are on a tie cell. A signal that
buffers copy (the reset tree, repair buffers) is taken from the copy nearest each spare. The spares are x1 gates and
BUFx2 buffers, and the decoder's registers lie up to 150 um apart, so the derivation then keeps each new connection
short (``FANOUT_SPAN_UM`` = 40 um, ``FANOUT_LOADS`` = 6): an existing net whose new spare loads and driver span more,
or that gains more than six, feeds them through a spare buffer next to its driver and a tree below it that halves
the loads along the longer side of their box, each buffer at most 30 um (``FANOUT_STEP_UM``) toward the loads it
feeds; a cell whose point loads lie further than the span from it reaches them through repeaters 30 um apart. Where
no spare buffer is near, two inverting spares of one group (an inverter, a NAND2 with an input tied high, a NOR2 with
an input tied low) make one. Without these, run spare-5's trial failed the slew limit at 627 ps on spare inputs fed
from one flip-flop output and at 0.41 ns on registers driven by spare gates, and one spare output drove 24.8 fF
against 23.04 fF (runs/spare-6.rst). The edits are
applied to the database model and proved against the patched RTL at every point before the script is written. The
script has a comment for each spare (its pins and the points that it serves) and each moved load, and a summary of
the spares by master and of every net whose pin list changes: connected or disconnected, tie nets and new nets
included. That count is the bound of the sign-off's ``nets_rerouted`` goal.

The apply step lifts the spares' dont-touch flag for each edit and sets it again. A pin that is not on the net that
the script names stops it, and every edited pin is read back before the database is written. Results are in run
meco-1.

Route and sign-off
~~~~~~~~~~~~~~~~~~

Only the nets whose pin lists changed are routed again, and every other net must keep its wiring exactly, since the
sign-off's ``nets_rerouted`` goal is bounded by the derivation's count. Routed on the whole block, the router spent
9.5 minutes on pin access and 10.6 minutes a pass, and stopped on wires it could not rip up (run meco-route-1).
flow/scripts/meco_route.tcl therefore routes in a scratch copy of the edited database cut to a window 5 um around the
changed nets' pins, with the cells up to 5 um beyond it kept, so that kept vias on their pins still see them. Every
other net keeps its wire as an obstacle and loses its guides, because the router's passes rip up only nets that have
guides. The pass that the router numbers 17 rips up every net, and in run spare-4 it broke six unchanged nets, so the
route ends before it (``MECO_DROUTE_END_ITER = 16``, passes 0 to 16). The changed nets get guides on M2 to M5
(``MECO_TOP_LAYER``), under the clock trunk's M6 and M7 wires, whose non-default spacing the router held only as
default spacing against an unrouted net (four M6 violations at ``clock_tap_west_south_out`` in run spare-6), over
their pins' box and four gcells round it, laid as tiles of 8 gcells: once few violations are left, the router works in
boxes the size of each guide that meets one, and a long net's single guide had made boxes too large to route in (run
spare-3, where the router ran out of memory or stopped in an allocation). The session stops on any router violation,
antenna violation or unrouted changed net. A spare's output under other nets' fixed wires can be out of the router's
reach (in runs spare-4 and spare-5 the outputs of two spares of group 02_01 kept an M2 short through every pass), so
after a route that ends with violations scripts/meco_avoid.py lists the spare cells on the violating changed nets, and
the derivation, edits, proof and route are made again without them, up to three tries in all (``MECO_ROUTE_TRIES``);
the list starts empty on each run. On spare-5's kit-update database the second try ended clean (run spare-6).
scripts/meco_splice.py then copies the changed nets' wires, patch rectangles included, into the edited database and
checks that each copy has the same shapes. Neither session extracts. The stock finishing steps then extract and stream
with the update's rules, as for the kit-update ECO.

The ECO signs off under ``signoff/compositor_meco.toml``. Its design is the patched copy, so the bench, the rtl check
and the gate simulations take the changed function, and equiv compares with the copy's synthesis. Its ``[frozen]``
table starts from the kit-update ECO's routed database and keeps the ports, pins, pin order, outline, base layers and
clock tree, with the goals cells_added, cells_removed, cells_moved and cells_resized at 0 and nets_rerouted at most
the derivation's count. Its own checks are the spare check with the spares in use listed, the barred-cell count, the
clock-tree check and the SLVT share.

Verification
------------

A bit-exact Python model comes before the RTL. The self-checking testbench is written from this specification and
doc/interface.rst, with a behavioural SRAM model (the kit's model ORs writes) and an AXI memory model that makes pixel
data from the address and answers with the assumed latency. It checks each burst against the 4 KiB rule.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it covers
   * - ``workload``
     - sustained traffic with the inset on screen and ``pix_ready`` high. It prints ``FIGURE line_cycles N``, the
       largest number of cycles between the first pixels of two consecutive lines after the first fill (at most
       2,048), and gives the activity for power.
   * - ``frame``
     - a whole frame, for the bottom rows, the last column and the frame wrap, with a surface flip and a layer enable
       during line 2045 and during line 2046
   * - ``gaze``
     - gaze jumps across the panel and gaze packets every line, with random display backpressure, checking the k+2
       rule
   * - ``latency``
     - every read answered after exactly the assumed 400 ns, with all four layers on
   * - ``inset_page``
     - an inset row that starts 4,000 bytes into a 4 KiB page, so that it crosses the page in 5 bursts
   * - ``backpressure``
     - ``pix_ready`` stalls against the output FIFO and credits
   * - ``slow_noc``
     - reads answered after 1.4 to 1.8 us, slower than the assumed latency, so that line starts are delayed and
       ``late_line`` is set; then, after a core reset, layer 1 alone with slow periphery reads and an inset row of 5
       bursts, so that its queue holds 11 bursts ending in an inset burst when a periphery burst is pushed, and a P1
       fill whose inset row lands before a line without inset, which must wait for the fill
   * - ``rresp``
     - ``rresp`` errors
   * - ``commands``
     - truncated, malformed and back-to-back packets
   * - ``core_reset``
     - ``rst_core_n`` alone in mid-traffic and in mid-packet, with ``axi_arready`` held low, while a CDC pointer differs
       from zero in two or more bits, and an access in the first cycle after it ends
   * - ``noc_reset``
     - ``rst_noc_n`` alone under the same conditions
   * - ``windows``
     - band widths of 2 and 64 pixels, empty and full-panel windows, and priority ties

The simulator's cost goes by time steps, and the frame run alone is 4.2 million core cycles. The ``frame``, ``windows``,
``commands``, ``inset_page`` and ``rresp`` runs therefore toggle ``clk_noc`` on each falling ``clk_core`` edge, which
gives the NoC side half the core rate (17.6 GB/s, still above the core side's 13.2 GB/s drain). The workload, gaze,
latency, backpressure, slow NoC and both reset runs keep the two clocks unrelated at their stated rates, so that only
they exercise the crossings at an arbitrary phase. All twelve runs take about 85 to 100 s together on this machine, over
the 40 s that the sign-off asks for, because the frame run alone takes 70 to 85 s, about 90% of it in the design's own
evaluation.
