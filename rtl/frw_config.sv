// ==========================================================================
// frw_config.sv  Configuration register decoder, pending copies
// ==========================================================================

module frw_config (
  input  logic             clk,
  input  logic [7:0]       column_rst_n,
  input  logic             core_valid,
  input  logic             core_ready,
  input  logic             core_config,
  input  logic [7:0]       register_address,
  input  logic [12:0]      register_value,
  output logic [7:0][3:0]  cfg_width,
  output logic [7:0][12:0] cfg_height,
  output logic [7:1]       cfg_left,
  output logic [6:0]       cfg_right
);

  localparam logic [7:0]  ADDRESS_COLUMN_ENABLE = 8'h00;
  localparam logic [7:0]  ADDRESS_FRAME_HEIGHT  = 8'h01;
  localparam logic [7:0]  ADDRESS_TILE_WIDTH    = 8'h08;
  localparam logic [12:0] RESET_FRAME_HEIGHT    = 13'd4319;

  // ------------------------------------------------------------------------
  // Write decode, beside the core 0 pins
  // ------------------------------------------------------------------------

  logic       register_write;
  logic       enable_write_q;
  logic       height_write_q;
  logic [7:0] width_write_q;
  logic [12:0] value_q;

  assign register_write = core_valid && core_ready && core_config;

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      enable_write_q <= 1'b0;
      height_write_q <= 1'b0;
      width_write_q <= 8'd0;
    end else begin
      enable_write_q <= register_write && register_address == ADDRESS_COLUMN_ENABLE;
      height_write_q <= register_write && register_address == ADDRESS_FRAME_HEIGHT;
      for (int k = 0; k < 8; k++) begin
        width_write_q[k] <= register_write && register_address == ADDRESS_TILE_WIDTH + 8'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_q <= register_value;
  end

  // ------------------------------------------------------------------------
  // Pending copies, one beside each slice
  // ------------------------------------------------------------------------

  // Every column keeps its own copy so that no register drives cfg_ pins
  // across the die. The copies are equal by design and are marked keep so
  // that synthesis does not merge them back into one.
  logic [7:0][3:0]  width_q;
  logic [7:0][12:0] height_q;
  logic [7:1]       left_q;
  logic [6:0]       right_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!column_rst_n[k]) begin
        width_q[k] <= 4'd0;
      end else if (width_write_q[k]) begin
        width_q[k] <= value_q[3:0];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!column_rst_n[k]) begin
        height_q[k] <= RESET_FRAME_HEIGHT;
      end else if (height_write_q) begin
        height_q[k] <= value_q;
      end
    end
  end

  // Left copy of column k reads enable bit k-1, right copy bit k+1
  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 1; k < 8; k++) begin
      if (!column_rst_n[k]) begin
        left_q[k] <= 1'b1;
      end else if (enable_write_q) begin
        left_q[k] <= value_q[k-1];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (!column_rst_n[k]) begin
        right_q[k] <= 1'b1;
      end else if (enable_write_q) begin
        right_q[k] <= value_q[k+1];
      end
    end
  end

  assign cfg_width = width_q;
  assign cfg_height = height_q;
  assign cfg_left = left_q;
  assign cfg_right = right_q;

endmodule
