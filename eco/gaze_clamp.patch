diff --git a/doc/interface.rst b/doc/interface.rst
index 2b00707..c799494 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -166,7 +166,8 @@ accepts one word in every cycle outside reset (``cmd_ready`` is high), assembles
    * - ``GAZE``
      - 2
      - 1
-     - bits 11:0 gaze x, bits 27:16 gaze y, each 0 to 2,047
+     - bits 11:0 gaze x, bits 27:16 gaze y. A coordinate above 2,047 is taken as 2,047, on each axis independently,
+       and does not fail the packet.
    * - ``BAND``
      - 3
      - 1
@@ -190,15 +191,16 @@ accepts one word in every cycle outside reset (``cmd_ready`` is high), assembles
 Bits not named in a payload word are ignored.
 
 A packet fails its checks when its opcode is unknown (7 to 15), its length field differs from the opcode's length, its
-``cmd_last`` comes on another word than the one the length field names, its layer is ``LAYERS`` or more, or a field lies
-outside its range. A failed packet writes nothing and sets ``cmd_error``. It is discarded alone: when the failure is
-found before its ``cmd_last`` (an unknown opcode, a wrong length field, a layer of ``LAYERS`` or more, or a word beyond
-the stated length), the decoder drops words up to and including that packet's ``cmd_last``; when it is found at
-``cmd_last``, nothing more is dropped. The first packet after a core reset is discarded without setting ``cmd_error``.
-``cmd_error`` rises no later than 3 cycles after the word on which the failure is found: the header of an unknown
-opcode, a wrong length field or a layer of ``LAYERS`` or more, the first word beyond the stated length, a word with an
-early ``cmd_last``, or the ``cmd_last`` of a packet with a field out of range. It may rise as soon as the failure is
-certain, for example at a word that the length field names as last and that lacks ``cmd_last``.
+``cmd_last`` comes on another word than the one the length field names, its layer is ``LAYERS`` or more, or a field
+other than a gaze coordinate lies outside its range. A ``GAZE`` packet therefore fails only when its length field or the
+place of its ``cmd_last`` is wrong. A failed packet writes nothing and sets ``cmd_error``. It is discarded alone: when
+the failure is found before its ``cmd_last`` (an unknown opcode, a wrong length field, a layer of ``LAYERS`` or more,
+or a word beyond the stated length), the decoder drops words up to and including that packet's ``cmd_last``; when it
+is found at ``cmd_last``, nothing more is dropped. The first packet after a core reset is discarded without setting
+``cmd_error``. ``cmd_error`` rises no later than 3 cycles after the word on which the failure is found: the header of
+an unknown opcode, a wrong length field or a layer of ``LAYERS`` or more, the first word beyond the stated length, a
+word with an early ``cmd_last``, or the ``cmd_last`` of a packet with a field out of range. It may rise as soon as the
+failure is certain, for example at a word that the length field names as last and that lacks ``cmd_last``.
 
 .. list-table:: Configuration fields and reset values
    :header-rows: 1
diff --git a/doc/specification.rst b/doc/specification.rst
index 259e829..1e6a1d8 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -224,11 +224,12 @@ We size the in-flight limits against an assumed NoC read latency of at most 400
 Configuration timing
 --------------------
 
-The decoder assembles each packet whole and checks it before it writes anything. A
-packet that passes is written into a shadow set of settings. A packet that fails is discarded alone and sets
-``cmd_error``. The raster sequencer copies the shadow set into the working set once a line, so a packet accepted before
-line k governs line k+2 onwards. The sampling point is the transfer of line k's first pixel at the pixel port, because
-an internal line start cannot be observed at the ports when the display stalls.
+The decoder assembles each packet whole and checks it before it writes anything. A packet that passes is written into a
+shadow set of settings. A packet that fails is discarded alone and sets ``cmd_error``. A gaze coordinate beyond the
+panel is taken as 2,047 instead of failing the packet, so a gaze predictor that overshoots the panel edge by a few
+pixels still moves the inset to that edge. The raster sequencer copies the shadow set into the working set once a line,
+so a packet accepted before line k governs line k+2 onwards. The sampling point is the transfer of line k's first pixel
+at the pixel port, because an internal line start cannot be observed at the ports when the display stalls.
 
 The settings fall in two groups:
 
@@ -711,7 +712,9 @@ The ECO signs off under ``signoff/compositor_eco.toml``, with the same limits, t
 a ``[frozen]`` table whose start is the frozen routed database and which keeps the ports, pins and their order, the
 outline, the placement and the logic. Its own checks are the barred-cell count (zero on the ECO database), the
 clock-tree check and the SLVT share, each with its own row in signoff/pending while it misses. Any RTL or test change
-would go in as a patch in eco/, which make applies to a copy; none has been needed.
+goes in as a patch in eco/, which make applies to a copy. The one such change is the gaze clamp of the decoder
+(Configuration timing), which a metal-only ECO implements. The frozen design still fails a ``GAZE`` packet with a
+coordinate above 2,047.
 
 Margin for the update
 ~~~~~~~~~~~~~~~~~~~~~
diff --git a/model/compositor_model.py b/model/compositor_model.py
index b5118dc..5b4e33a 100644
--- a/model/compositor_model.py
+++ b/model/compositor_model.py
@@ -151,11 +151,10 @@ def _payload_fields(opcode, layer, payload):
     if opcode == CONTROL:
         return ((None, "run", payload[0] & 1),), (payload[0] >> 1) & 1, None
 
+    # a gaze coordinate past the panel is clamped to its edge instead of failing
     if opcode == GAZE:
-        x = payload[0] & 0xFFF
-        y = (payload[0] >> 16) & 0xFFF
-        if x >= PANEL or y >= PANEL:
-            return (), 0, "gaze out of range"
+        x = min(payload[0] & 0xFFF, PANEL - 1)
+        y = min((payload[0] >> 16) & 0xFFF, PANEL - 1)
         return ((None, "gaze_x", x), (None, "gaze_y", y)), 0, None
 
     if opcode == BAND:
diff --git a/model/test_compositor_model.py b/model/test_compositor_model.py
index 280671d..06b55ab 100644
--- a/model/test_compositor_model.py
+++ b/model/test_compositor_model.py
@@ -384,9 +384,6 @@ def test_unknown_opcodes():
 
 
 @pytest.mark.parametrize("packet, reason", [
-    (model.encode_gaze(2048, 0), "gaze out of range"),
-    (model.encode_gaze(0, 2048), "gaze out of range"),
-    (model.encode_gaze(4095, 4095), "gaze out of range"),
     (model.encode_band(0), "band_log2 out of range"),
     (model.encode_band(7), "band_log2 out of range"),
     (model.encode_surface(0, 1, 0, 7, 0, 16), "periphery stride out of range"),
@@ -418,6 +415,67 @@ def test_range_limits_pass():
     assert (config.layers[0].x_start, config.layers[0].x_end) == (2047, 0)
 
 
+@pytest.mark.parametrize("coordinate, clamped", [
+    (2046, 2046), (2047, 2047), (2048, 2047), (3000, 2047), (4095, 2047),
+])
+def test_gaze_clamp(coordinate, clamped):
+    stream = words(
+        model.encode_null(),
+        model.encode_gaze(coordinate, 700),
+        model.encode_band(2),
+        model.encode_gaze(300, coordinate),
+        model.encode_gaze(coordinate, coordinate),
+    )
+    packets = model.decode(stream)
+    assert [p.status for p in packets] == ["discarded", "ok", "ok", "ok", "ok"]
+    assert all(p.reason is None for p in packets)
+    assert model.shadow_set(packets[:2]).gaze_x == clamped
+    assert model.shadow_set(packets[:2]).gaze_y == 700
+    assert (model.shadow_set(packets[:4]).gaze_x, model.shadow_set(packets[:4]).gaze_y) == (300, clamped)
+    config = model.shadow_set(packets)
+    assert (config.gaze_x, config.gaze_y, config.band_log2) == (clamped, clamped, 2)
+    assert model.inset_origin(config.gaze_x, config.gaze_y) == (1536, 1536)
+
+
+def test_clamped_gaze_matches_panel_edge():
+    def configure(x, y):
+        return make_vectors.scenario_config(words(
+            model.encode_null(),
+            model.encode_surface(0, 1, 0x0010000000, 8, 0x0020000000, 16),
+            model.encode_gaze(x, y),
+            model.encode_control(1),
+        ))
+
+    edge = configure(2047, 2047)
+    assert model.inset_origin(edge.gaze_x, edge.gaze_y) == (1536, 1536)
+    for x, y in ((4095, 2047), (2047, 3000), (2048, 4095)):
+        assert configure(x, y) == edge, (x, y)
+    assert configure(3000, 700).gaze_x == 2047 and configure(3000, 700).gaze_y == 700
+
+
+def test_gaze_still_fails_on_framing():
+    beyond = (0x0FFF << 16) | 0x0BB8  # x 3,000 and y 4,095 clamp when the packet passes
+    stream = words(
+        model.encode_null(),
+        model.encode_gaze(100, 200),
+        [(model.header(model.GAZE, length=2), 0), (beyond, 0), (0, 1)],  # wrong length field
+        [(model.header(model.GAZE, length=0), 1)],  # wrong length field, header alone
+        [(model.header(model.GAZE), 1)],  # cmd_last before stated length
+        [(model.header(model.GAZE), 0), (beyond, 0), (beyond, 1)],  # word beyond stated length
+        model.encode_gaze(3000, 2048),
+    )
+    packets = model.decode(stream)
+    assert [p.status for p in packets] == ["discarded", "ok", "error", "error", "error", "error", "ok"]
+    assert [p.reason for p in packets[2:6]] == [
+        "length field", "length field", "cmd_last before stated length", "word beyond stated length",
+    ]
+    assert [p.found_at - p.first for p in packets[2:6]] == [0, 0, 0, 2]
+    assert all(p.writes == () for p in packets[2:6])
+    assert (model.shadow_set(packets[:6]).gaze_x, model.shadow_set(packets[:6]).gaze_y) == (100, 200)
+    config = model.shadow_set(packets)
+    assert (config.gaze_x, config.gaze_y) == (2047, 2047)
+
+
 def test_layer_limit():
     surface = model.encode_surface(3, 1, 0, 8, 0, 16)
     packets = model.decode(words(model.encode_null(), surface), layers=3)
diff --git a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv
index 7ab38ec..d2abcc1 100644
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -161,7 +161,6 @@ module packet_decoder #(
 
   always_comb begin
     case (opcode)
-      OP_GAZE: field_bad = payload[0][11] | payload[0][27];
       OP_BAND: field_bad = (payload[0][2:0] == 3'd0) | (payload[0][2:0] == 3'd7);
       OP_SURFACE: field_bad = (payload[2][15:0] < 16'd8) | (payload[0][15:0] < 16'd16);
       OP_BLEND: field_bad = payload[1][11] | payload[1][27] | payload[0][11] | payload[0][27];
@@ -233,16 +232,23 @@ module packet_decoder #(
 
   logic [10:0] gaze_x;
   logic [10:0] gaze_y;
+  logic [10:0] clamped_gaze_x;
+  logic [10:0] clamped_gaze_y;
   logic [2:0]  band_log2;
   logic [29:0] background;
 
+  // A gaze coordinate above 2,047 saturates instead of failing the packet, so the inset follows an overshoot to the
+  // panel edge.
+  assign clamped_gaze_x = payload[0][11] ? 11'd2047 : payload[0][10:0];
+  assign clamped_gaze_y = payload[0][27] ? 11'd2047 : payload[0][26:16];
+
   always_ff @(posedge gaze_clk) begin
     if (rst) begin
       gaze_x <= 11'd1024;
       gaze_y <= 11'd1024;
     end else begin
-      gaze_x <= payload[0][10:0];
-      gaze_y <= payload[0][26:16];
+      gaze_x <= clamped_gaze_x;
+      gaze_y <= clamped_gaze_y;
     end
   end
 
diff --git a/tb/compositor_tb.sv b/tb/compositor_tb.sv
index 8209cf8..14a6a9e 100644
--- a/tb/compositor_tb.sv
+++ b/tb/compositor_tb.sv
@@ -405,9 +405,6 @@ module compositor_tb;
     if (words.size() != length + 1) return 1'b0;
     if ((header[31:28] == OP_SURFACE || header[31:28] == OP_BLEND) && int'(header[25:24]) >= LAYERS) return 1'b0;
     case (header[31:28])
-      OP_GAZE: begin
-        if (words[1][11:0] > 12'd2047 || words[1][27:16] > 12'd2047) return 1'b0;
-      end
       OP_BAND: begin
         if (words[1][2:0] < 3'd1 || words[1][2:0] > 3'd6) return 1'b0;
       end
@@ -423,14 +420,19 @@ module compositor_tb;
     return 1'b1;
   endfunction
 
+  // A gaze coordinate above the last pixel is taken as the last pixel, so GAZE has no field check
+  function automatic logic [11:0] gaze_coordinate(logic [11:0] field);
+    return (field > 12'(LAST)) ? 12'(LAST) : field;
+  endfunction
+
   function automatic config_t apply_packet(config_t setting, words_t words);
     int layer;
     layer = int'(words[0][25:24]);
     case (words[0][31:28])
       OP_CONTROL: setting.run = words[1][0];
       OP_GAZE: begin
-        setting.view.gaze_x = words[1][11:0];
-        setting.view.gaze_y = words[1][27:16];
+        setting.view.gaze_x = gaze_coordinate(words[1][11:0]);
+        setting.view.gaze_y = gaze_coordinate(words[1][27:16]);
       end
       OP_BAND: setting.view.band_log2 = words[1][2:0];
       OP_BACKGROUND: setting.view.background = words[1][29:0];
@@ -1302,9 +1304,15 @@ module compositor_tb;
     bit_queue_t lasts;
     start_standard(4'b0111, 300, 260, 2);
     send(blend_packet(2, 128, 1, 100, 2047, 1000, 2047));
+
+    // A gaze y of 3,000 puts the inset on line 1,536 and below, at x0 = 844. Taken as 952 it would show on lines 696
+    // to 1,207, and a rejected packet would leave it at the top of the frame.
+    wait_line(700);
+    send(gaze_packet(1100, 3000));
     wait_line(1000);
-    send(gaze_packet(2047, 2047));
     send(band_packet(5));
+    wait_line(1800);
+    send(gaze_packet(2047, 4095));
 
     // failed surface packets near the end of the frame must not reach the next one
     wait_line(2040);
@@ -1348,6 +1356,7 @@ module compositor_tb;
   task automatic run_gaze();
     int gaze_x;
     int gaze_y;
+    int edge_coordinates [4] = '{2047, 2048, 3000, 4095};
     ready_mode = READY_RANDOM;
     ready_low_pct = 25;
     ready_stall_per_mille = 1;
@@ -1356,6 +1365,15 @@ module compositor_tb;
     for (int line = 1; line < 26; line++) begin
       gaze_x = $urandom_range(2047);
       gaze_y = (line % 5 == 0) ? $urandom_range(1536, 2047) : $urandom_range(0, 290);
+
+      // timed starts with one axis at 2,047 or above, the other in range
+      if (line % 6 == 3) begin
+        gaze_x = edge_coordinates[line / 6];
+        gaze_y = $urandom_range(0, 290);
+      end else if (line % 6 == 0) begin
+        gaze_y = edge_coordinates[line / 6 - 1];
+      end
+
       if (line % 3 == 0) begin
         wait_line(line);
         send_at_line_start(gaze_packet(gaze_x, gaze_y), last_flags(gaze_packet(gaze_x, gaze_y)), (line / 3) % 6, line + 1);
@@ -1489,6 +1507,8 @@ module compositor_tb;
 
   task automatic run_commands();
     bit lasts[$];
+    int gaze_steps [8][2] = '{'{2048, 250}, '{900, 4095}, '{3000, 240}, '{1200, 2048}, '{4095, 255}, '{300, 3000},
+                              '{2047, 230}, '{1000, 2047}};
     start_standard(4'b0011, 800, 230, 3);
     wait_line(2);
 
@@ -1522,9 +1542,6 @@ module compositor_tb;
     check_status_now(3'b000, "clear_status");
 
     // fields out of range, each followed by a good packet
-    send(gaze_packet(2048, 240));
-    send(gaze_packet(1300, 250));
-    send(gaze_packet(500, 4095));
     send(band_packet(0));
     send(band_packet(7));
     send(band_packet(1));
@@ -1559,6 +1576,38 @@ module compositor_tb;
     send(control_packet(1'b1, 1'b1));
     check_status_now(3'b000, "clear_status");
 
+    // Gaze coordinates of 2,047 and above between good packets, one GAZE packet a line, so that each sets the gaze
+    // of one whole line. The axes alternate, so that a rejected packet leaves the inset where the pixels show it,
+    // and a coordinate of 2,048 or 3,000 cut to its low 11 bits moves it elsewhere on screen.
+    for (int step = 0; step < 8; step++) begin
+      send(band_packet(2 + step % 3));
+      send(gaze_packet(gaze_steps[step][0], gaze_steps[step][1]));
+      send(background_packet({10'(100 * step), 10'd400, 10'd800}));
+      check_status_now(3'b000, $sformatf("gaze %0d, %0d", gaze_steps[step][0], gaze_steps[step][1]));
+      wait_line(13 + step);
+    end
+
+    // GAZE packets of a wrong length or cmd_last still fail whatever their coordinates, and the inset that a good
+    // one placed stays
+    send(gaze_packet(3000, 240));
+    send('{header(OP_GAZE, 0, 2), {4'd0, 12'd4095, 4'd0, 12'd700}, 32'd0});
+    send('{header(OP_GAZE, 0, 1), {4'd0, 12'd2048, 4'd0, 12'd500}, 32'd0});
+    send('{header(OP_GAZE, 0, 1)});
+    check_status_now(3'b010, "GAZE packets of a wrong length");
+    wait_line(22);
+    send(control_packet(1'b1, 1'b1));
+    check_status_now(3'b000, "clear_status");
+
+    // a clamped GAZE packet between failed packets still applies
+    send(band_packet(0));
+    send(gaze_packet(4095, 2048));
+    send(blend_packet(0, 40, 0, 2048, 2047, 0, 2047));
+    check_status_now(3'b010, "gaze 4095, 2048 between failed packets");
+    wait_line(24);
+    send(control_packet(1'b1, 1'b1));
+    check_status_now(3'b000, "clear_status");
+    wait_line(26);
+
     // after a core reset the first packet is discarded without an error
     core_reset_then_send(10, 1'b0, background_packet({10'd1023, 10'd1023, 10'd1023}),
                          last_flags(background_packet({10'd1023, 10'd1023, 10'd1023})));
