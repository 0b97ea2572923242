diff --git a/doc/interface.rst b/doc/interface.rst
index 6bbc62f..182030b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -165,7 +165,8 @@ accepts one word in every cycle outside reset (``cmd_ready`` is high), assembles
    * - ``GAZE``
      - 2
      - 1
-     - bits 11:0 gaze x, bits 27:16 gaze y, each 0 to 2,047
+     - bits 11:0 gaze x, bits 27:16 gaze y. A coordinate above 2,047 is taken as 2,047, on each axis independently,
+       and does not fail the packet.
    * - ``BAND``
      - 3
      - 1
@@ -189,13 +190,14 @@ accepts one word in every cycle outside reset (``cmd_ready`` is high), assembles
 Bits not named in a payload word are ignored.
 
 A packet fails its checks when its opcode is unknown (7 to 15), its length field differs from the opcode's length, its
-``cmd_last`` comes on another word than the one the length field names, its layer is ``LAYERS`` or more, or a field lies
-outside its range. A failed packet writes nothing and sets ``cmd_error``. It is discarded alone: when the failure is
-found before its ``cmd_last`` (an unknown opcode, a wrong length field, or a word beyond the stated length), the decoder
-drops words up to and including that packet's ``cmd_last``; when it is found at ``cmd_last``, nothing more is dropped.
-The first packet after a core reset is discarded without setting ``cmd_error``. ``cmd_error`` rises no later than 3
-cycles after the word on which the failure is found: the first word beyond the stated length, a word with an early
-``cmd_last``, or the header of an unknown opcode or wrong length field.
+``cmd_last`` comes on another word than the one the length field names, its layer is ``LAYERS`` or more, or a field
+other than a gaze coordinate lies outside its range. A ``GAZE`` packet therefore fails only when its length field or the
+place of its ``cmd_last`` is wrong. A failed packet writes nothing and sets ``cmd_error``. It is discarded alone: when
+the failure is found before its ``cmd_last`` (an unknown opcode, a wrong length field, or a word beyond the stated
+length), the decoder drops words up to and including that packet's ``cmd_last``; when it is found at ``cmd_last``,
+nothing more is dropped. The first packet after a core reset is discarded without setting ``cmd_error``. ``cmd_error``
+rises no later than 3 cycles after the word on which the failure is found: the first word beyond the stated length, a
+word with an early ``cmd_last``, or the header of an unknown opcode or wrong length field.
 
 .. list-table:: Configuration fields and reset values
    :header-rows: 1
diff --git a/doc/specification.rst b/doc/specification.rst
index 18ef691..f866d89 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -223,11 +223,12 @@ We size the in-flight limits against an assumed NoC read latency of at most 400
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
 
@@ -645,7 +646,9 @@ The ECO signs off under ``signoff/compositor_eco.toml``, with the same limits, t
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
 
