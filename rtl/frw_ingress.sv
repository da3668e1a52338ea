// ==========================================================================
// frw_ingress.sv  Core port skid buffer and block routing
// ==========================================================================

module frw_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         core_valid,
  output logic         core_ready,
  input  logic [159:0] core_data,
  input  logic [15:0]  core_tag,

  input  logic [1:0]   slot_free,
  output logic         start_accepted,
  output logic         open_valid,
  output logic         open_slot,
  output logic [2:0]   open_row,

  output logic         block_valid,
  input  logic         block_ready,
  output logic         block_slot,

  output logic         seam_valid,
  input  logic         seam_ready,

  output logic [159:0] head_data,
  output logic [15:0]  head_tag
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_SEAM  = 2'd1;

  logic         accept;
  logic         pop;
  logic         head_valid;
  logic         skid_valid;
  logic [159:0] skid_data;
  logic [15:0]  skid_tag;
  logic         head_next_valid;
  logic         skid_next_valid;
  logic         head_from_skid;
  logic         head_load;
  logic         skid_load;

  logic         expect_start;
  logic         in_superblock;
  logic         slot;
  logic         head_pixel;
  logic         head_seam;
  logic         head_config;
  logic         pixel_take;

  assign accept = core_valid & core_ready;

  // Routing of the head entry
  assign head_pixel  = head_valid & (head_tag[15:14] == KIND_PIXEL);
  assign head_seam   = head_valid & (head_tag[15:14] == KIND_SEAM);
  assign head_config = head_valid & head_tag[15];

  // A block that opens a slot waits until the slot is free
  assign block_valid = head_pixel & (in_superblock | slot_free[slot]);
  assign block_slot  = slot;
  assign seam_valid  = head_seam;
  assign pixel_take  = block_valid & block_ready;
  assign pop         = pixel_take | (head_seam & seam_ready) | head_config;

  assign open_valid = pixel_take & ~in_superblock;
  assign open_slot  = slot;
  assign open_row   = head_tag[2:0];

  // Two-entry skid buffer behind a registered ready
  assign head_from_skid  = pop & skid_valid;
  assign head_load       = head_from_skid | (accept & (~head_valid | pop));
  assign skid_load       = accept & head_valid & (~pop | skid_valid);
  assign head_next_valid = (head_valid & ~pop) | head_from_skid | accept;
  assign skid_next_valid = (skid_valid & ~pop) | skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      head_valid <= head_next_valid;
      skid_valid <= skid_next_valid;
      core_ready <= ~(head_next_valid & skid_next_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_from_skid ? skid_data : core_data;
      head_tag  <= head_from_skid ? skid_tag  : core_tag;
    end
    if (skid_load) begin
      skid_data <= core_data;
      skid_tag  <= core_tag;
    end
  end

  // Superblock boundaries at the port and at the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_start   <= 1'b1;
      start_accepted <= 1'b0;
      in_superblock  <= 1'b0;
      slot           <= 1'b0;
    end else begin
      start_accepted <= accept & (core_tag[15:14] == KIND_PIXEL) & expect_start;
      if (accept & (core_tag[15:14] == KIND_PIXEL))
        expect_start <= core_tag[3];
      if (pixel_take) begin
        in_superblock <= ~head_tag[3];
        if (head_tag[3])
          slot <= ~slot;
      end
    end
  end

endmodule
