`timescale 1ns/1ps
// Three-layer build of the compositor with its assertions on: the two first lines of a frame, at the rated periods.
// The specification accepts LAYERS from 3 to 4, and the released bench is fixed at four, so this top builds the
// smallest accepted size. The run ends with a line "LAYERS3 PASS" only when every check below held; any failed check
// or assertion of the design stops it with an error.
//
// +scenario=background: no layer enabled (reset, a NULL packet, CONTROL with run = 1); every pixel is the background
//   colour, 0 from reset.
// +scenario=layer: layer 2, the front layer of three, is enabled over the whole panel at opacity 255 from reset, with
//   memory words that are never zero, so its pixels pass through every stage of the three-layer over-blender.
module layers3_tb;

  localparam int LAYERS = 3;
  localparam int RESET_CYCLES = 10;          // more than the 8 cycles the interface asks for
  localparam int LINE_PIXELS = 2048;
  localparam int LINES = 2;
  localparam int STREAM_TIMEOUT = 40000;     // clk_core cycles
  localparam int READ_LATENCY = 40;          // clk_noc cycles from address to first beat

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_noc = 1'b0;
  logic         rst_noc_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data = '0;
  logic         cmd_last = 1'b0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [1:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [1:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         pix_valid;
  logic         pix_ready = 1'b1;
  logic [29:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic [2:0]   status;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  compositor #(
    .LAYERS (LAYERS)
  ) dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_noc     (clk_noc),
    .rst_noc_n   (rst_noc_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .cmd_last    (cmd_last),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .status      (status),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // 1.1 GHz and 800 MHz, started out of phase
  always begin
    #0.454 clk_core = 1'b1;
    #0.455 clk_core = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #0.625 clk_noc = 1'b1;
      #0.625 clk_noc = 1'b0;
    end
  end

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    if (failures < 10) begin
      $display("LAYERS3 CHECK FAILED at %0t ns: %s", $realtime, message);
    end
    failures++;
  endfunction

  // READ MEMORY
  // Accepts every address and returns its beats in order after a fixed latency, each word 0x80402010 plus its beat.
  longint noc_cycle = 0;
  int     burst_id [$];
  int     burst_beats [$];
  longint burst_due [$];
  int     beat = 0;
  longint bursts = 0;

  always @(posedge clk_noc) begin
    noc_cycle <= noc_cycle + 1;
    if (!rst_noc_n) begin
      burst_id.delete();
      burst_beats.delete();
      burst_due.delete();
      beat = 0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        burst_id.push_back(int'(axi_arid));
        burst_beats.push_back(int'(axi_arlen) + 1);
        burst_due.push_back(noc_cycle + READ_LATENCY);
        bursts++;
      end
      if (axi_rvalid && axi_rready) begin
        beat++;
        if (beat == burst_beats[0]) begin
          void'(burst_id.pop_front());
          void'(burst_beats.pop_front());
          void'(burst_due.pop_front());
          beat = 0;
        end
      end
      if (burst_id.size() > 0 && burst_due[0] <= noc_cycle) begin
        axi_rvalid <= 1'b1;
        axi_rid <= 2'(burst_id[0]);
        axi_rdata <= {8{32'h80402010 + 32'(beat)}};
        axi_rresp <= 2'd0;
        axi_rlast <= (beat == burst_beats[0] - 1);
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end
  end

  // PIXEL STREAM
  // Each transfer is checked for its place in the raster: pix_sof on pixel (0, 0) alone, pix_eol on the last pixel of
  // every line. The background scenario also checks the colour.
  bit      streaming = 1'b0;
  bit      layer_on;
  longint  pixels = 0;
  longint  coloured = 0;
  realtime pixel_first = -1.0;

  always @(posedge clk_core) begin
    if (streaming && pix_valid && pix_ready) begin
      if (pixels == 0) begin
        pixel_first = $realtime;
      end
      if (pix_sof !== (pixels == 0)) begin
        fail($sformatf("pix_sof %b on transfer %0d", pix_sof, pixels));
      end
      if (pix_eol !== ((pixels % LINE_PIXELS) == LINE_PIXELS - 1)) begin
        fail($sformatf("pix_eol %b on transfer %0d", pix_eol, pixels));
      end
      if (!layer_on && pix_data !== 30'd0) begin
        fail($sformatf("pixel %0d is 0x%08h, not the background 0", pixels, pix_data));
      end
      if (pix_data !== 30'd0) begin
        coloured++;
      end
      pixels++;
    end
  end

  // COMMAND WORDS
  task automatic send_word(logic [31:0] data, logic last);
    @(negedge clk_core);
    cmd_valid = 1'b1;
    cmd_data = data;
    cmd_last = last;
    do begin
      @(posedge clk_core);
    end while (cmd_ready !== 1'b1);
    @(negedge clk_core);
    cmd_valid = 1'b0;
    cmd_data = '0;
    cmd_last = 1'b0;
  endtask

  // SEQUENCE
  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "background";
    end
    layer_on = scenario == "layer";
    if (!layer_on && scenario != "background") begin
      $fatal(1, "LAYERS3 FAIL: unknown scenario %s", scenario);
    end
    $display("LAYERS3 scenario %s, LAYERS = %0d", scenario, LAYERS);

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_noc);
        @(negedge clk_noc);
        rst_noc_n = 1'b1;
      end
    join
    streaming = 1'b1;

    // NULL packet, then in the layer scenario a SURFACE packet for layer 2 (enabled, periphery base 0 and stride 8,
    // inset base 0 and stride 16, in 512-byte units), then CONTROL with run = 1.
    send_word(32'h0000_0000, 1'b1);
    if (layer_on) begin
      send_word(32'h5204_0000, 1'b0);
      send_word(32'h8000_0000, 1'b0);
      send_word(32'h0000_0008, 1'b0);
      send_word(32'h0000_0000, 1'b0);
      send_word(32'h0000_0010, 1'b1);
    end
    send_word(32'h1001_0000, 1'b0);
    send_word(32'h0000_0001, 1'b1);

    for (int cycle = 0; cycle < STREAM_TIMEOUT && pixels < LINES * LINE_PIXELS; cycle++) begin
      @(posedge clk_core);
    end
    repeat (10) @(posedge clk_core);

    $display("LAYERS3 %0d pixels from %0.3f ns, %0d not background, %0d bursts read, status %03b", pixels,
             pixel_first, coloured, bursts, status);
    if (pixels < LINES * LINE_PIXELS) begin
      fail($sformatf("%0d of %0d pixels in %0d cycles", pixels, LINES * LINE_PIXELS, STREAM_TIMEOUT));
    end
    if (status !== 3'b000) begin
      fail($sformatf("status %03b, a flag is set", status));
    end
    if (layer_on && (bursts == 0 || coloured < LINES * LINE_PIXELS)) begin
      fail($sformatf("the enabled layer gave %0d non-background pixels in %0d bursts", coloured, bursts));
    end
    if (failures > 0) begin
      $fatal(1, "LAYERS3 FAIL: %0d checks failed in scenario %s", failures, scenario);
    end
    $display("LAYERS3 PASS: scenario %s, %0d pixels", scenario, pixels);
    $finish;
  end

endmodule
