`timescale 1ns/1ps
// Shifts a pseudo-random pattern through every scan chain of the compositor netlist and compares scan_out.
module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // The shift mode runs both clocks at 100 MHz. clk_noc runs at 13 ns here, so that the two clocks drift against
  // each other and a flop on the wrong clock loses or repeats bits.
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime NOC_PERIOD = 13.0;
  localparam realtime TIMEOUT = 4.0 * SHIFT_EDGES * NOC_PERIOD;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_noc = 1'b0;
  logic         rst_core_n;
  logic         rst_noc_n;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data = '0;
  logic         cmd_last = 1'b0;
  logic         axi_arready = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic [1:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         pix_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  compositor dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_noc     (clk_noc),
    .rst_noc_n   (rst_noc_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (),
    .cmd_data    (cmd_data),
    .cmd_last    (cmd_last),
    .axi_arvalid (),
    .axi_arready (axi_arready),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .pix_valid   (),
    .pix_ready   (pix_ready),
    .pix_data    (),
    .pix_sof     (),
    .pix_eol     (),
    .status      (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SETUP
  int unsigned seed = 1;
  int reset_level = 1;
  logic armed = 1'b0;
  logic [CHAINS-1:0] done = '0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_level=%d", reset_level));
    rst_core_n = reset_level[0];
    rst_noc_n = reset_level[0];
    armed = 1'b1;
  end

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(NOC_PERIOD / 2.0) clk_noc = ~clk_noc;

  // FUNCTIONAL INPUTS
  // They change every cycle of their own clock, to show that the shift path does not depend on them
  always @(posedge clk_core) begin
    #(CORE_PERIOD / 4.0);
    cmd_data = $urandom;
    {cmd_valid, cmd_last, pix_ready} = 3'($urandom);
  end

  always @(posedge clk_noc) begin
    #(NOC_PERIOD / 4.0);
    for (int word = 0; word < 8; word++) begin
      axi_rdata[32 * word +: 32] = $urandom;
    end
    {axi_arready, axi_rvalid, axi_rlast, axi_rid, axi_rresp} = 7'($urandom);
  end

  // CHAINS
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam realtime QUARTER = (NOC_CLOCK[chain] ? NOC_PERIOD : CORE_PERIOD) / 4.0;
    wire  shift_clock = (NOC_CLOCK[chain] ? clk_noc : clk_core) ^ FALLING[chain];
    logic scan_bit = 1'b0;
    bit   pattern [SHIFT_EDGES];
    int   compared = 0;
    int   mismatches = 0;
    int   first_edge = -1;
    int   unloaded_ones = 0;
    bit   first_expected;
    logic first_seen;

    assign scan_in[chain] = scan_bit;

    // Bit k is driven before shift edge k and reaches scan_out after edge k + LENGTH - 1
    initial begin
      bit [31:0] state;
      bit expected;
      wait (armed);
      state = 32'(seed) * 32'h9e37_79b9 + 32'(chain) * 32'h85eb_ca6b + 32'h2545_f491;
      if (state == 0) begin
        state = 32'h2545_f491;
      end
      for (int edge_index = 0; edge_index < SHIFT_EDGES; edge_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[edge_index] = state[0];
        scan_bit = state[0];
        @(posedge shift_clock);
        #(QUARTER);
        if (edge_index < LENGTH[chain] - 1) begin
          unloaded_ones += int'(scan_out[chain] === 1'b1);
        end else begin
          expected = pattern[edge_index - LENGTH[chain] + 1] ^ INVERTING[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (first_edge < 0) begin
              first_edge = edge_index;
              first_expected = expected;
              first_seen = scan_out[chain];
            end
          end
        end
      end
      $display("CHAIN %0d edges=%0d compared=%0d mismatches=%0d first_edge=%0d expected=%0d seen=%0d unloaded_ones=%0d",
               chain, SHIFT_EDGES, compared, mismatches, first_edge, first_expected, first_seen, unloaded_ones);
      done[chain] = 1'b1;
    end
  end

  // END
  initial begin
    wait (&done);
    $display("HARNESS DONE");
    $finish;
  end

  initial begin
    #(TIMEOUT);
    $fatal(1, "timeout with chains %b still shifting", ~done);
  end

endmodule
