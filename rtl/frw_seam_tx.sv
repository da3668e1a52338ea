// ==========================================================================
// frw_seam_tx.sv  Seam block to link beats, with credits
// ==========================================================================

module frw_seam_tx #(
  parameter  int CREDITS = 32,
  localparam int COUNT   = $clog2(CREDITS + 1)
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         block_valid,
  output logic         block_ready,
  input  logic [159:0] block_data,
  // Bits 6:4 carry nothing that a line pair or quad needs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  block_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         seam_out_valid,
  output logic [91:0]  seam_out_data,

  input  logic         stat_in_valid,
  input  logic [3:0]   stat_in_data,
  output logic         completion_valid,
  output logic [3:0]   completion_data
);

  logic         held_valid;
  logic [159:0] held_data;
  logic         held_luma;
  logic [1:0]   held_plane;
  logic [5:1]   held_line;
  logic         held_last;
  logic [2:0]   held_row;
  logic [1:0]   beat;
  logic         final_beat;
  logic         launch;
  logic [COUNT-1:0] credits;

  logic [5:0]   beat_line;
  logic [79:0]  beat_samples;
  logic [91:0]  beat_data;

  // Status link capture, without reset like the seam link capture
  always_ff @(posedge clk) begin
    completion_valid <= stat_in_valid;
    completion_data  <= stat_in_data;
  end

  // Block held while its beats leave
  assign final_beat  = held_luma ? (beat == 2'd1) : (beat == 2'd3);
  assign launch      = held_valid & (credits != '0);
  assign block_ready = ~held_valid | (launch & final_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      beat       <= 2'd0;
    end else if (block_valid & block_ready) begin
      held_valid <= 1'b1;
      beat       <= 2'd0;
    end else if (launch) begin
      held_valid <= ~final_beat;
      beat       <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid & block_ready) begin
      held_data  <= block_data;
      held_luma  <= block_tag[13:12] == 2'd0;
      held_plane <= {block_tag[13], block_tag[12] & ~block_tag[13]};
      held_line  <= block_tag[11:7];
      held_last  <= block_tag[3];
      held_row   <= block_tag[2:0];
    end
  end

  // Beat fields
  always_comb begin
    if (held_luma) begin
      beat_line    = {held_line[5:1], beat[0]};
      beat_samples = beat[0] ? held_data[159:80] : held_data[79:0];
    end else begin
      beat_line    = {held_line[5:2], beat};
      beat_samples = {held_data[40*beat +: 40], 40'd0};
    end
  end

  assign beat_data[91]    = held_last & final_beat;
  assign beat_data[90:88] = held_row;
  assign beat_data[87:86] = held_plane;
  assign beat_data[85:80] = beat_line;
  assign beat_data[79:0]  = beat_samples;

  // Link register
  always_ff @(posedge clk) begin
    if (!rst_n)
      seam_out_valid <= 1'b0;
    else
      seam_out_valid <= launch;
  end

  always_ff @(posedge clk) begin
    if (launch)
      seam_out_data <= beat_data;
  end

  // Credits, one for each entry of the neighbour's receive FIFO
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= COUNT'(CREDITS);
    else
      credits <= credits - COUNT'(launch) + COUNT'(completion_valid);
  end

endmodule
