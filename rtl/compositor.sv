// Per-eye foveated layer compositor.
module compositor #(
  parameter int LAYERS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_noc,
  input  logic         rst_noc_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,
  input  logic         cmd_last,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [29:0]  pix_data,
  output logic         pix_sof,
  output logic         pix_eol,
  output logic [2:0]   status,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import compositor_pkg::*;

  // RESETS
  logic rst_core;
  logic rst_noc;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst       (rst_core)
  );

  reset_sync u_reset_noc (
    .clk       (clk_noc),
    .rst_n_pin (rst_noc_n),
    .rst       (rst_noc)
  );

  // COMMANDS AND CONFIGURATION
  surface_t [LAYERS-1:0] shadow_surface;
  blend_t   [LAYERS-1:0] shadow_blend;
  view_t                 shadow_view;
  logic                  run;
  logic                  clear_status;
  logic                  command_error;

  packet_decoder #(
    .LAYERS (LAYERS)
  ) u_packet_decoder (
    .clk            (clk_core),
    .rst            (rst_core),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .scan_en        (scan_en),
    .shadow_surface (shadow_surface),
    .shadow_blend   (shadow_blend),
    .shadow_view    (shadow_view),
    .run            (run),
    .clear_status   (clear_status),
    .command_error  (command_error)
  );

  view_t                 current_view;
  blend_t   [LAYERS-1:0] current_blend;
  logic [7:0]            current_inset_x0;
  logic [10:0]           current_inset_y0;
  logic [7:0]            next_inset_x0;
  logic [10:0]           next_inset_y0;
  logic     [LAYERS-1:0] frame_enable;
  surface_t [LAYERS-1:0] next_surface;
  logic                  frame_begin;
  logic                  line_start;
  logic                  frame_start;
  logic                  frame_copy;
  logic                  copy_frame_line;
  logic                  line_transfer;

  line_config #(
    .LAYERS (LAYERS)
  ) u_line_config (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .shadow_surface   (shadow_surface),
    .shadow_blend     (shadow_blend),
    .shadow_view      (shadow_view),
    .frame_begin      (frame_begin),
    .line_start       (line_start),
    .frame_start      (frame_start),
    .line_transfer    (line_transfer),
    .copy_frame_line  (copy_frame_line),
    .current_view     (current_view),
    .current_blend    (current_blend),
    .current_inset_x0 (current_inset_x0),
    .current_inset_y0 (current_inset_y0),
    .next_inset_x0    (next_inset_x0),
    .next_inset_y0    (next_inset_y0),
    .frame_enable     (frame_enable),
    .next_surface     (next_surface)
  );

  // RASTER
  logic [1:0]  phase;
  logic        pixel_valid;
  logic [10:0] pixel_x;
  logic [10:0] pixel_y;
  logic [10:0] current_line;
  logic        current_parity;
  logic [10:0] next_line;
  logic        next_parity;
  logic [9:0]  groups_issued;
  logic        late_line;
  logic        blend_valid;
  logic        blend_first;
  logic        blend_sof;
  logic        blend_eol;
  logic        fetch_idle;
  logic        next_line_ready;
  logic        first_line_wait;
  logic        credit_return;

  raster_control u_raster_control (
    .clk             (clk_core),
    .rst             (rst_core),
    .run             (run),
    .fetch_idle      (fetch_idle),
    .next_line_ready (next_line_ready),
    .credit_return   (credit_return),
    .line_transfer   (line_transfer),
    .phase           (phase),
    .pixel_valid     (pixel_valid),
    .pixel_x         (pixel_x),
    .pixel_y         (pixel_y),
    .frame_begin     (frame_begin),
    .line_start      (line_start),
    .frame_start     (frame_start),
    .frame_copy      (frame_copy),
    .copy_frame_line (copy_frame_line),
    .current_line    (current_line),
    .current_parity  (current_parity),
    .next_line       (next_line),
    .next_parity     (next_parity),
    .groups_issued   (groups_issued),
    .late_line       (late_line),
    .first_line_wait (first_line_wait),
    .blend_valid     (blend_valid),
    .blend_first     (blend_first),
    .blend_sof       (blend_sof),
    .blend_eol       (blend_eol)
  );

  // FETCH
  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_id;
  logic [39:5]  req_address;
  logic [3:0]   req_length;
  logic         ret_valid;
  logic         ret_ready;
  logic [255:0] ret_data;
  logic [1:0]   ret_id;
  logic         ret_error;
  logic         ret_last;
  logic         link_down;
  logic         write_valid;
  logic [1:0]   write_layer;
  logic [1:0]   write_sram;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         axi_error;

  fetch_scheduler #(
    .LAYERS (LAYERS)
  ) u_fetch_scheduler (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .phase           (phase),
    .frame_begin     (frame_begin),
    .line_start      (line_start),
    .frame_copy      (frame_copy),
    .current_line    (current_line),
    .current_parity  (current_parity),
    .next_line       (next_line),
    .next_parity     (next_parity),
    .groups_issued   (groups_issued),
    .frame_enable    (frame_enable),
    .next_surface    (next_surface),
    .next_inset_x0   (next_inset_x0),
    .next_inset_y0   (next_inset_y0),
    .link_down       (link_down),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_id          (req_id),
    .req_address     (req_address),
    .req_length      (req_length),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ret_id          (ret_id),
    .ret_error       (ret_error),
    .ret_last        (ret_last),
    .write_valid     (write_valid),
    .write_layer     (write_layer),
    .write_sram      (write_sram),
    .write_address   (write_address),
    .write_data      (write_data),
    .first_line_wait (first_line_wait),
    .next_line_ready (next_line_ready),
    .fetch_idle      (fetch_idle),
    .axi_error       (axi_error)
  );

  axi_read_port u_axi_read_port (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .clk_noc     (clk_noc),
    .rst_noc     (rst_noc),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_id      (req_id),
    .req_address (req_address),
    .req_length  (req_length),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_data    (ret_data),
    .ret_id      (ret_id),
    .ret_error   (ret_error),
    .ret_last    (ret_last),
    .link_down   (link_down),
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
    .axi_rlast   (axi_rlast)
  );

  // WRITE BUS BRANCHES
  // The west branch serves layers 0 and 1, the east branch the layers from 2 up that the build has.
  localparam logic [3:0] LAYER_SET = 4'((1 << LAYERS) - 1);
  logic         west_valid;
  logic [1:0]   west_layer;
  logic [1:0]   west_sram;
  logic [7:0]   west_address;
  logic [127:0] west_data;
  logic         east_valid;
  logic [1:0]   east_layer;
  logic [1:0]   east_sram;
  logic [7:0]   east_address;
  logic [127:0] east_data;

  write_branch #(
    .LAYER_MASK (4'b0011 & LAYER_SET)
  ) u_write_west (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .in_valid    (write_valid),
    .in_layer    (write_layer),
    .in_sram     (write_sram),
    .in_address  (write_address),
    .in_data     (write_data),
    .out_valid   (west_valid),
    .out_layer   (west_layer),
    .out_sram    (west_sram),
    .out_address (west_address),
    .out_data    (west_data)
  );

  write_branch #(
    .LAYER_MASK (4'b1100 & LAYER_SET)
  ) u_write_east (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .in_valid    (write_valid),
    .in_layer    (write_layer),
    .in_sram     (write_sram),
    .in_address  (write_address),
    .in_data     (write_data),
    .out_valid   (east_valid),
    .out_layer   (east_layer),
    .out_sram    (east_sram),
    .out_address (east_address),
    .out_data    (east_data)
  );

  // LAYER LANES
  logic [LAYERS-1:0][31:0] layer_pixels;
  logic [LAYERS-1:0]       read_sof;

  layer_lane #(
    .LAYER (0)
  ) u_lane_0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .pixel_x       (pixel_x),
    .pixel_y       (pixel_y),
    .layer_enable  (frame_enable[0]),
    .blend         (current_blend[0]),
    .view          (current_view),
    .inset_x0      (current_inset_x0),
    .inset_y0      (current_inset_y0),
    .write_valid   (west_valid),
    .write_layer   (west_layer),
    .write_sram    (west_sram),
    .write_address (west_address),
    .write_data    (west_data),
    .layer_pixel   (layer_pixels[0]),
    .read_sof      (read_sof[0])
  );

  layer_lane #(
    .LAYER (1)
  ) u_lane_1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .pixel_x       (pixel_x),
    .pixel_y       (pixel_y),
    .layer_enable  (frame_enable[1]),
    .blend         (current_blend[1]),
    .view          (current_view),
    .inset_x0      (current_inset_x0),
    .inset_y0      (current_inset_y0),
    .write_valid   (west_valid),
    .write_layer   (west_layer),
    .write_sram    (west_sram),
    .write_address (west_address),
    .write_data    (west_data),
    .layer_pixel   (layer_pixels[1]),
    .read_sof      (read_sof[1])
  );

  layer_lane #(
    .LAYER (2)
  ) u_lane_2 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .pixel_x       (pixel_x),
    .pixel_y       (pixel_y),
    .layer_enable  (frame_enable[2]),
    .blend         (current_blend[2]),
    .view          (current_view),
    .inset_x0      (current_inset_x0),
    .inset_y0      (current_inset_y0),
    .write_valid   (east_valid),
    .write_layer   (east_layer),
    .write_sram    (east_sram),
    .write_address (east_address),
    .write_data    (east_data),
    .layer_pixel   (layer_pixels[2]),
    .read_sof      (read_sof[2])
  );

  // The fourth lane and its three SRAMs exist only in a four-layer build.
  if (LAYERS > 3) begin : g_lane_3
    layer_lane #(
      .LAYER (3)
    ) u_lane_3 (
      .clk           (clk_core),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .pixel_valid   (pixel_valid),
      .pixel_x       (pixel_x),
      .pixel_y       (pixel_y),
      .layer_enable  (frame_enable[3]),
      .blend         (current_blend[3]),
      .view          (current_view),
      .inset_x0      (current_inset_x0),
      .inset_y0      (current_inset_y0),
      .write_valid   (east_valid),
      .write_layer   (east_layer),
      .write_sram    (east_sram),
      .write_address (east_address),
      .write_data    (east_data),
      .layer_pixel   (layer_pixels[3]),
      .read_sof      (read_sof[3])
    );
  end

  // OVER BLEND AND OUTPUT
  logic        out_valid;
  logic        out_first;
  logic        out_sof;
  logic        out_eol;
  logic [29:0] out_pixel;

  over_blender #(
    .LAYERS (LAYERS)
  ) u_over_blender (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .in_valid     (blend_valid),
    .in_first     (blend_first),
    .in_sof       (blend_sof),
    .in_eol       (blend_eol),
    .layer_pixels (layer_pixels),
    .blend        (current_blend),
    .background   (current_view.background),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_sof      (out_sof),
    .out_eol      (out_eol),
    .out_pixel    (out_pixel)
  );

  pixel_output u_pixel_output (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .in_valid      (out_valid),
    .in_first      (out_first),
    .in_sof        (out_sof),
    .in_eol        (out_eol),
    .in_pixel      (out_pixel),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .credit_return (credit_return),
    .line_transfer (line_transfer)
  );

  // STATUS
  status_flags u_status_flags (
    .clk           (clk_core),
    .rst           (rst_core),
    .clear_status  (clear_status),
    .late_line     (late_line),
    .command_error (command_error),
    .axi_error     (axi_error),
    .status        (status)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 16'd0;

  // PIPELINE DEPTH CHECK
  // Pixel (0, 0) is tagged when its word is read, and must load pix_data PIPELINE_EDGES edges later whenever the output
  // FIFO was empty before that edge: five edges from the SRAM read to the lane output, and two for each layer in the
  // over-blender.
  localparam int PIPELINE_EDGES = 5 + 2 * LAYERS;

  logic [PIPELINE_EDGES-1:0] depth_tag;
  logic                      depth_end;
  logic                      output_was_empty;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      depth_tag <= '0;
      depth_end <= 1'b0;
    end else begin
      depth_tag <= {depth_tag[PIPELINE_EDGES-2:0], read_sof[0]};
      depth_end <= depth_tag[PIPELINE_EDGES-1];
    end
  end

  always_ff @(posedge clk_core) begin
    output_was_empty <= !pix_valid;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core && output_was_empty) begin
      if (depth_end) begin
        assert (pix_valid && pix_sof) else $error("pixel (0, 0) missed pix_data at edge %0d", PIPELINE_EDGES);
      end
      if (pix_valid && pix_sof) begin
        assert (depth_end) else $error("pixel (0, 0) reached pix_data away from edge %0d", PIPELINE_EDGES);
      end
    end
  end

endmodule
