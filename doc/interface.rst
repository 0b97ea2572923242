Compositor interface specification
==================================

The compositor reads four premultiplied RGBA8 layers from memory over an AXI4 read port and drives one 2,048 x 2,048
panel with 30-bit RGB pixels on a valid/ready stream, one pixel per ``clk_core`` cycle. Each layer has two surfaces in
memory: a half-resolution surface of 1,024 x 1,024 pixels that covers the whole panel, and a full-resolution surface of
2,048 x 2,048 pixels of which only a 512 x 512 inset around the gaze point is read. Configuration arrives as packets on a
32-bit command stream. This document specifies what is seen at the ports and at the configuration registers, fully
enough to build a testbench and a reference model from it. The block's internal organization is in the specification.

``LAYERS`` is 4. Pixel coordinates are (x, y) with x = 0 at the left and y = 0 at the top line. A line is one panel row
of 2,048 pixels, numbered 0 to 2,047 in a frame.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - pixel clock, 1.1 GHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_noc``
     - in
     -
     - AXI4 clock, 800 MHz, asynchronous to ``clk_core``
   * - ``rst_noc_n``
     - in
     - async
     - NoC-side reset, active low. It is the AXI link's reset.
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - clk_core
     - command word handshake
   * - ``cmd_data[31:0]``
     - in
     - clk_core
     - command word
   * - ``cmd_last``
     - in
     - clk_core
     - marks the last word of a packet
   * - ``axi_ar*``
     - out (``axi_arready`` in)
     - clk_noc
     - AXI4 read address channel: ``axi_arvalid``, ``axi_arready``, ``axi_arid[1:0]``, ``axi_araddr[39:0]``,
       ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
   * - ``axi_r*``
     - in (``axi_rready`` out)
     - clk_noc
     - AXI4 read data channel: ``axi_rvalid``, ``axi_rready``, ``axi_rid[1:0]``, ``axi_rdata[255:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - clk_core
     - pixel handshake
   * - ``pix_data[29:0]``
     - out
     - clk_core
     - pixel: red in bits 29:20, green in 19:10, blue in 9:0
   * - ``pix_sof``
     - out
     - clk_core
     - high with pixel (0, 0) of each frame
   * - ``pix_eol``
     - out
     - clk_core
     - high with the last pixel (x = 2,047) of each line
   * - ``status[2:0]``
     - out
     - clk_core
     - sticky flags: bit 0 ``late_line``, bit 1 ``cmd_error``, bit 2 ``axi_error``
   * - ``scan_en``
     - in
     - both
     - scan shift enable, also the clock gates' test enable. Held low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - scan chain ends, joined to the chains by the flow. ``scan_out`` is low in the RTL.

All handshakes follow the usual valid/ready rule: a transfer takes place at a rising edge where both are high, and a
source that has raised its valid holds it and its data unchanged until the transfer.

Resets
------

Both resets are asynchronous at the pins and synchronized inside the block in their own domain. A reset must be held low
for at least 8 cycles of its own clock, with that clock running. A domain's ports show the reset no later than 6 of
its own cycles after its reset pin falls, and the domain leaves reset no later than 6 of its own cycles after the pin
rises. After ``rst_core_n`` falls, the NoC side presents no new address later than 12 ``clk_noc`` cycles on. While a domain is in reset, and until it has left reset, none of its ports accepts a transfer:
``cmd_ready``, ``pix_valid``, ``axi_arvalid`` and ``axi_rready`` are low, with the exception for ``axi_arvalid`` given
under the core reset below. ``status`` reads zero while the core domain is in reset.

Core reset alone (``rst_core_n``)
   Every configuration field returns to its reset value, the raster stops, the output FIFO is emptied and the status
   flags clear. The decoder then discards command words up to and including the first word with ``cmd_last``, because a
   sender that was not reset may be in the middle of a packet. A sender must therefore open with a null packet after a
   core reset. Command words accepted after ``rst_core_n`` falls, before ``cmd_ready`` drops, are lost with the reset.
   The NoC side, which is not in reset, issues no new read bursts. A read address that was already presented
   (``axi_arvalid`` high) is held until ``axi_arready`` takes it, because AXI4 forbids withdrawing it. It counts as
   outstanding from the cycle in which ``axi_arvalid`` rose. The NoC side accepts and drops the data of every outstanding
   burst, and it starts accepting new requests only when the core side is out of reset and no burst is outstanding.

NoC reset alone (``rst_noc_n``)
   The interconnect is reset with it, so no burst is outstanding afterwards. The core side sees the reset through a
   synchronizer, forgets every burst that had not completed and issues every incomplete fill again once the NoC side is
   out of reset. No wrong pixel is sent. The output waits at a line start while a fill is incomplete, and ``late_line`` is
   set only if a line start is actually delayed. Configuration and the raster position are kept.

Both clock-domain crossing FIFOs are emptied while either domain is in reset, and neither side uses them again until
both sides have seen the other's pointers at zero. ``axi_rready`` is not held low for that clear handshake. It falls at
the third ``clk_noc`` edge after ``rst_noc_n`` falls and rises at the fourth edge after ``rst_noc_n`` rises (each one edge
later when the synchronizer's first stage resolves late), before the handshake has ended. While the handshake of either domain's reset runs, ``axi_rready`` is high whatever the return
FIFO's room, and the beats it takes then are dropped, so a core reset does not lower it.

The first word offered in the first cycle after a reset ends is not lost: the sender holds it until ``cmd_ready`` (or
``axi_rready``, ``axi_arready``) accepts it.

Command stream
--------------

A packet is one header word followed by zero to four payload words. ``cmd_last`` is high on its last word. The decoder
accepts one word in every cycle outside reset (``cmd_ready`` is high), assembles the whole packet and then checks it.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:26
     - reserved, ignored
   * - 25:24
     - layer (``SURFACE`` and ``BLEND`` only, otherwise ignored)
   * - 23:16
     - payload length in words
   * - 15:0
     - reserved, ignored

.. list-table:: Packets
   :header-rows: 1
   :widths: 16 8 10 66

   * - packet
     - opcode
     - length
     - payload
   * - ``NULL``
     - 0
     - 0
     - none. Used to open the stream after a core reset.
   * - ``CONTROL``
     - 1
     - 1
     - bit 0 ``run``, bit 1 ``clear_status`` (a pulse, not stored)
   * - ``GAZE``
     - 2
     - 1
     - bits 11:0 gaze x, bits 27:16 gaze y, each 0 to 2,047
   * - ``BAND``
     - 3
     - 1
     - bits 2:0 ``band_log2``, 1 to 6 (band width W = 2 to 64 pixels)
   * - ``BACKGROUND``
     - 4
     - 1
     - bits 29:0 background colour, laid out as ``pix_data``
   * - ``SURFACE``
     - 5
     - 4
     - word 1: bit 31 ``enable``, bits 30:0 periphery base address bits 39:9. Word 2: bits 15:0 periphery stride in
       512-byte units, at least 8. Word 3: bits 30:0 inset base address bits 39:9. Word 4: bits 15:0 inset stride in
       512-byte units, at least 16.
   * - ``BLEND``
     - 6
     - 3
     - word 1: bits 7:0 ``opacity``, bits 9:8 ``priority``. Word 2: bits 11:0 window x start, bits 27:16 window x end.
       Word 3: bits 11:0 window y start, bits 27:16 window y end. Each coordinate 0 to 2,047.

Bits not named in a payload word are ignored.

A packet fails its checks when its opcode is unknown (7 to 15), its length field differs from the opcode's length, its
``cmd_last`` comes on another word than the one the length field names, its layer is ``LAYERS`` or more, or a field lies
outside its range. A failed packet writes nothing and sets ``cmd_error``. It is discarded alone: when the failure is
found before its ``cmd_last`` (an unknown opcode, a wrong length field, a layer of ``LAYERS`` or more, or a word beyond
the stated length), the decoder drops words up to and including that packet's ``cmd_last``; when it is found at
``cmd_last``, nothing more is dropped. The first packet after a core reset is discarded without setting ``cmd_error``.
``cmd_error`` rises no later than 3 cycles after the word on which the failure is found: the header of an unknown
opcode, a wrong length field or a layer of ``LAYERS`` or more, the first word beyond the stated length, a word with an
early ``cmd_last``, or the ``cmd_last`` of a packet with a field out of range. It may rise as soon as the failure is
certain, for example at a word that the length field names as last and that lacks ``cmd_last``.

.. list-table:: Configuration fields and reset values
   :header-rows: 1
   :widths: 26 14 16 44

   * - field
     - per
     - reset value
     - takes effect
   * - ``run``
     - block
     - 0
     - immediately, see Raster
   * - ``enable``, periphery and inset base and stride
     - layer
     - 0, 0, 8, 0, 16
     - at a frame start
   * - gaze x, gaze y
     - block
     - 1,024, 1,024
     - at a line start
   * - ``band_log2``
     - block
     - 3
     - at a line start
   * - background
     - block
     - 0
     - at a line start
   * - ``opacity``, ``priority``
     - layer
     - 255, 0
     - at a line start
   * - window x start, x end, y start, y end
     - layer
     - 0, 2,047, 0, 2,047
     - at a line start

Configuration timing
--------------------

An accepted packet is written to a shadow set of the fields. The lines use copies of the shadow set, taken at the pixel
port: when the first pixel of line k transfers (``pix_valid`` and ``pix_ready`` high with x = 0), the shadow set is
copied, and the copy governs line (k + 2) mod 2,048. The copy taken at the first pixel of line 2,046 also supplies the
frame-level fields (``enable``, bases and strides) of the whole next frame. A layer enabled or a surface changed by a
packet is therefore first seen at line 0 of a frame.

A packet whose ``cmd_last`` is accepted 4 or more cycles before the edge at which line k's first pixel transfers is in
the copy for line k + 2. One whose ``cmd_last`` is accepted at that edge or later is not. In between, either outcome is
allowed. A copy is taken at one instant, so a packet in it implies that every packet accepted before that one is in it
too. When several packets change one field, the last one accepted wins.

``run`` and ``clear_status`` act as soon as the packet is accepted. ``clear_status`` clears all three status flags; a flag
whose cause occurs in the same cycle stays set.

Raster
------

While ``run`` is 0 the raster is idle. When ``run`` is 1 and the raster is idle, the shadow set is copied for lines 0
and 1 and the frame starts. That copy also supplies the frame-level fields of the first frame. It holds every packet
accepted before the ``CONTROL`` packet that sets ``run``, and no packet whose ``cmd_last`` is accepted 4 or more cycles
after it. In between, either outcome is allowed. Frames then follow each other without a gap. When ``run`` is 0 at the end of a frame's last
line, the raster becomes idle after that frame. ``run`` is read when line 2,047's last pixels are issued, between the
transfers of its pixels 2,015 and 2,047 at the port, and a change of ``run`` in that window may act on either frame.

A line starts when every enabled layer's source rows for it are in the line buffers. Until then the raster waits, and
``late_line`` is set, except for line 0 of the first frame after ``run`` rises or after a core reset. That line 0 waits
for the periphery rows 0 and 1 and the inset row 0 of every enabled layer, so that line 1 is not late with the memory
and interconnect within their stated limits. Within those limits and with any pattern of ``pix_ready``, ``late_line``
stays clear. Once a line has started, its pixels are issued in order, in groups of four on consecutive cycles, each
group when the output FIFO (32 pixels) has room for four. ``pix_valid`` stays high from a line's first pixel to its
last. A full FIFO delays the issue but does not set ``late_line``. ``late_line`` is set only when the output FIFO has
room for the line's first four pixels and a fill for the line is incomplete. With ``pix_ready`` held high and the memory
and interconnect within their stated limits, the first pixels of consecutive lines transfer exactly 2,048 cycles apart.
With no layer enabled every pixel is the background colour.

Memory and AXI reads
--------------------

A pixel in memory is 32 bits, little endian: byte 0 red, byte 1 green, byte 2 blue, byte 3 alpha, with colour
premultiplied by alpha. A 32-byte beat holds 8 pixels, the lowest address in bits 31:0 of ``axi_rdata``.

* Periphery pixel (i, j) of layer n, 0 to 1,023 each, is at periphery base + j x periphery stride + 4 i.
* Inset pixel (x, y) of layer n, 0 to 2,047 each, is at inset base + y x inset stride + 4 x. Only x0 to x0 + 511 of rows
  y0 to y0 + 511 are read (see Inset geometry).
* Addresses wrap modulo 2 ^ 40.
* Every enabled layer's rows are read, whatever its window and opacity.

Every burst has ``axi_arsize`` = 5 (32 bytes), ``axi_arburst`` = 1 (INCR) and ``axi_arid`` = the layer number, and never
crosses a 512-byte address boundary. A periphery row (4,096 bytes) is therefore read as 8 bursts of 16 beats, and an inset
row (2,048 bytes) as 4 bursts when 4 x0 is a multiple of 512 and as 5 bursts otherwise. Each needed row is read once per
use, except after a NoC reset. Rows for a frame that does not follow, because ``run`` fell or a reset comes, may still
be read. A burst is outstanding from the cycle in which its address is presented
(``axi_arvalid`` high) until its last beat is accepted. At most 24 bursts are outstanding at once, of which at most 8
are periphery bursts. ``axi_rready`` is high whenever the NoC side is out of reset and the
return FIFO has room, and also, whatever the room, while a clear handshake runs or the NoC side drops the beats of
bursts issued before a core reset.

Read data may interleave between IDs and returns in order within an ID. A beat whose ``axi_rresp`` is 2 or 3 (SLVERR,
DECERR) is written as 8 transparent black pixels (all bytes zero) and sets ``axi_error``. A beat whose data is dropped
after a core reset, or that a reset empties from the return FIFO, sets no flag. The block assumes that ``axi_arready``
takes each address within 16 clk_noc cycles of the cycle in which ``axi_arvalid`` first presents it, and that the
burst's first beat follows within 400 ns of acceptance, when no other burst's beats are ahead of it; the beats of bursts
in flight then follow at up to one per clk_noc cycle as ``axi_rready`` allows. These are the stated limits of the memory
and interconnect. A slower memory or interconnect makes lines late but never wrong.

Pixel arithmetic
----------------

All values are unsigned integers, and each result is exact. ``>>`` is a right shift, dropping bits.

Upsampler
   The periphery is rebuilt by corner-aligned bilinear interpolation at a scale of exactly two (the FPGA digital video
   camera thesis, section 3.2.2). For output pixel (x, y) let i = x >> 1, j = y >> 1, i1 = min(i + 1, 1,023) and
   j1 = min(j + 1, 1,023), and let P(i, j) be a periphery channel value. For each channel, alpha included::

      h(j') = 2 P(i, j')                 when x is even
      h(j') = P(i, j') + P(i1, j')       when x is odd
      v     = 2 h(j)                     when y is even
      v     = h(j) + h(j1)               when y is odd
      periphery = (v + 2) >> 2

Inset geometry
   With the line's gaze (gx, gy): x0 = (clamp(gx - 256, 0, 1,536)) with its low 3 bits cleared, and
   y0 = clamp(gy - 256, 0, 1,536). The inset covers x0 to x0 + 511 and y0 to y0 + 511. The inset value of a channel is
   the inset surface pixel at (x, y).

Seam weight
   For a pixel inside the inset, take the distances to the four inset edges: x - x0, x0 + 511 - x, y - y0 and
   y0 + 511 - y. Leave out an edge that lies on the panel edge (x0 = 0, x0 = 1,536, y0 = 0, y0 = 1,536). Let d be the
   smallest remaining distance. With W = 2 ^ ``band_log2``, the inset weight is
   w = min(d, W) x (64 / W), from 0 to 64. Outside the inset w = 0.

Blend and opacity
   With ``opacity`` o, let e = o + (o >> 7), from 0 to 256. For each channel, alpha included::

      layer = (inset x w x e + periphery x (64 - w) x e + 8,192) >> 14

   A disabled layer, and every pixel outside the layer's window (x outside x start to x end, or y outside y start to y
   end, inclusive), gives 0 in all four channels. A window whose start exceeds its end is empty.

Over-blend
   The layers are drawn back to front in ascending order of (``priority``, layer number), so that the highest priority
   is in front and a tie goes to the higher layer number (the windows and priorities of the video processor OSD thesis,
   sections 1.2 and 1.4). The accumulator starts at the background colour, 10 bits per channel. For each layer in that
   order, with its red, green and blue c and alpha a (8 bits each)::

      c10 = (c << 2) | (c >> 6)
      f   = 256 - (a + (a >> 7))
      acc = min(1,023, c10 + ((acc x f + 128) >> 8))

   ``pix_data`` is the final accumulator, red in bits 29:20, green in 19:10, blue in 9:0.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bit
     - flag
     - set when
   * - 0
     - ``late_line``
     - a line start waits for a fill, except line 0 of the first frame after ``run`` rises or after a core reset
   * - 1
     - ``cmd_error``
     - a packet fails its checks
   * - 2
     - ``axi_error``
     - a beat returns with ``axi_rresp`` of 2 or 3

The flags are sticky. A core reset or a ``CONTROL`` packet with ``clear_status`` clears them. ``late_line`` is set
again every fourth cycle while a line start waits for a fill, so a ``clear_status`` during the wait does not hold. ``late_line`` and
``cmd_error`` rise no later than 16 cycles after their cause, and a clear shows within the same time. ``axi_error``
rises no later than 40 ``clk_core`` cycles after the error beat is accepted at the AXI port: the beat may wait behind
the 8 entries of the return FIFO and the beat register, each written into the line buffers as two words in at most 3
cycles (27 cycles), then crosses the FIFO's synchronizer and two registers.

Pipeline
--------

The pixel pipeline has a fixed depth and never stalls, because the raster issues a pixel only when the output FIFO has
room for it. Edges are counted from the SRAM clock edge that reads a word to the edge that loads the ``pix_data``
register. The limit is 14.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register loaded
   * - 0
     - SRAM read, with address and enable from registers beside the macro
   * - 1
     - capture register in the macro channel, after word select
   * - 2
     - upsampler result (horizontal and vertical interpolation), inset pixel delayed alongside
   * - 3
     - seam-weighted sum of inset and periphery
   * - 4
     - lane output: opacity product and rounding (outside the window the opacity factor is zero)
   * - 5, 6
     - over stage 1 (back layer): product, then sum and saturation
   * - 7, 8
     - over stage 2
   * - 9, 10
     - over stage 3
   * - 11, 12
     - over stage 4 (front layer), at the east end
   * - 13
     - ``pix_data``, written straight from stage 4 when the output FIFO is empty

An assertion in the RTL checks in simulation that a word read at edge 0 reaches ``pix_data`` at edge 5 + 2 x ``LAYERS``
(13 at four layers, 11 at three) when the FIFO is empty.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - resource
     - requests
     - outcome
   * - SRAM port
     - a fill write and a pixel read in one cycle
     - The read goes first. The write is held back, and no pixel is lost or changed.
   * - periphery SRAM
     - the fill of row j + 2 and line 2j + 1 reading row j from the same SRAM
     - A word is written only after line 2j + 1 has read it, so line 2j + 1 shows row j.
   * - inset SRAM
     - the fill of row y + 1 and line y reading row y
     - Rows y and y + 1 lie in different halves, so they never meet.
   * - return FIFO
     - beats of different layers
     - Kept in arrival order. Each beat belongs to the oldest incomplete burst of its ID.
   * - read address channel
     - periphery and inset bursts of all layers
     - The earliest deadline among bursts whose destination words are free goes first, ties to inset bursts, then to
       the lower layer. The order is otherwise free and is not visible in the pixels.
   * - shadow set
     - a packet and the copy at line k's first pixel
     - See Configuration timing.
   * - shadow set
     - two packets that change one field
     - The last one accepted wins.
   * - status flag
     - ``clear_status`` and a new cause in one cycle
     - The flag stays set.
   * - either domain
     - a reset of that domain during traffic
     - See Resets.
