// ==========================================================================
// frw_slice.sv  Slice partition: one core's banks and links
// ==========================================================================

module frw_slice #(
  parameter int BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         core_valid,
  output logic         core_ready,
  input  logic [159:0] core_data,
  input  logic [15:0]  core_tag,

  input  logic         seam_in_valid,
  input  logic [91:0]  seam_in_data,
  output logic         seam_out_valid,
  output logic [91:0]  seam_out_data,

  input  logic         stat_in_valid,
  input  logic [3:0]   stat_in_data,
  output logic         stat_out_valid,
  output logic [3:0]   stat_out_data,

  output logic         sb_ready,
  output logic [5:0]   sb_lines,
  input  logic         rel_req,
  input  logic [1:0]   rel_plane,
  input  logic [5:0]   rel_line,
  input  logic         rel_last,
  output logic         ret_valid,
  output logic [159:0] ret_data,
  output logic [12:0]  ret_tag,

  input  logic [3:0]   cfg_width,
  input  logic [12:0]  cfg_height,
  input  logic         cfg_left,
  input  logic         cfg_right,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Seam receive FIFO entries, one credit each. At one beat a cycle a credit
  // is out for the 11-cycle loop plus the head wait for the superblock's
  // flush, which is longer at 3, 5 and 6 banks, where strips share banks.
  localparam int SEAM_ENTRIES = (BANKS == 4) ? 32 : 64;

  // Ingress
  logic         start_accepted;
  logic         open_valid;
  logic         open_slot;
  logic [2:0]   open_row;
  logic         block_valid;
  logic         block_ready;
  logic         block_slot;
  logic         seam_block_valid;
  logic         seam_block_ready;
  logic [159:0] head_data;
  logic [15:0]  head_tag;

  // Slot status
  logic [1:0]      slot_free;
  logic            seam_target_valid;
  logic            seam_target;
  logic            seam_target_ready;
  logic [2:0]      seam_head_row;
  logic [2:0]      seam_oldest_row;
  logic [1:0]      slot_frame_first;
  logic [1:0]      slot_frame_last;
  logic [1:0]      slot_freed;

  // Gather writes
  logic [BANKS-1:0]        gather_valid;
  logic [BANKS-1:0]        gather_ready;
  logic [BANKS-1:0][7:0]   gather_address;
  logic [BANKS-1:0][159:0] gather_data;
  logic [15:0]             gather_mask;
  logic                    gather_slot;
  logic                    flush_done;
  logic                    flush_slot;

  // Seam writes and completions
  logic [BANKS-1:0]        seam_valid;
  logic [BANKS-1:0]        seam_ready;
  logic [7:0]              seam_address;
  logic [159:0]            seam_data;
  logic [15:0]             seam_mask;
  logic                    seam_slot;
  logic [BANKS-1:0]        seam_written;
  logic                    right_issued;
  logic                    right_done;
  logic                    right_slot;
  logic                    completion_valid;
  logic [3:0]              completion_data;

  // Reader port
  logic [BANKS-1:0]        read_enable;
  logic [7:0]              read_address;
  logic [BANKS-1:0][159:0] read_data;
  logic [BANKS-1:0][1:0]   bank_busy;

  frw_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_valid     (core_valid),
    .core_ready     (core_ready),
    .core_data      (core_data),
    .core_tag       (core_tag),
    .slot_free      (slot_free),
    .start_accepted (start_accepted),
    .open_valid     (open_valid),
    .open_slot      (open_slot),
    .open_row       (open_row),
    .block_valid    (block_valid),
    .block_ready    (block_ready),
    .block_slot     (block_slot),
    .seam_valid     (seam_block_valid),
    .seam_ready     (seam_block_ready),
    .head_data      (head_data),
    .head_tag       (head_tag)
  );

  frw_gather #(
    .BANKS (BANKS)
  ) u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .block_valid   (block_valid),
    .block_ready   (block_ready),
    .block_data    (head_data),
    .block_tag     (head_tag[13:3]),
    .block_slot    (block_slot),
    .write_valid   (gather_valid),
    .write_ready   (gather_ready),
    .write_address (gather_address),
    .write_data    (gather_data),
    .write_mask    (gather_mask),
    .write_slot    (gather_slot),
    .flush_done    (flush_done),
    .flush_slot    (flush_slot)
  );

  frw_seam_tx #(
    .CREDITS (SEAM_ENTRIES)
  ) u_seam_tx (
    .clk              (clk),
    .rst_n            (rst_n),
    .block_valid      (seam_block_valid),
    .block_ready      (seam_block_ready),
    .block_data       (head_data),
    .block_tag        (head_tag),
    .seam_out_valid   (seam_out_valid),
    .seam_out_data    (seam_out_data),
    .stat_in_valid    (stat_in_valid),
    .stat_in_data     (stat_in_data),
    .completion_valid (completion_valid),
    .completion_data  (completion_data)
  );

  frw_seam_rx #(
    .BANKS   (BANKS),
    .ENTRIES (SEAM_ENTRIES)
  ) u_seam_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .seam_in_valid   (seam_in_valid),
    .seam_in_data    (seam_in_data),
    .stat_out_valid  (stat_out_valid),
    .stat_out_data   (stat_out_data),
    .target_valid    (seam_target_valid),
    .target          (seam_target),
    .target_ready    (seam_target_ready),
    .head_row        (seam_head_row),
    .oldest_row      (seam_oldest_row),
    .right_issued    (right_issued),
    .right_done      (right_done),
    .right_slot      (right_slot),
    .write_valid     (seam_valid),
    .write_ready     (seam_ready),
    .write_address   (seam_address),
    .write_data      (seam_data),
    .write_mask      (seam_mask),
    .write_slot      (seam_slot),
    .write_done      (seam_written)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    frw_merge u_merge (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .read_enable    (read_enable[b]),
      .read_address   (read_address),
      .read_data      (read_data[b]),
      .gather_valid   (gather_valid[b]),
      .gather_ready   (gather_ready[b]),
      .gather_address (gather_address[b]),
      .gather_data    (gather_data[b]),
      .gather_mask    (gather_mask),
      .gather_slot    (gather_slot),
      .seam_valid     (seam_valid[b]),
      .seam_ready     (seam_ready[b]),
      .seam_address   (seam_address),
      .seam_data      (seam_data),
      .seam_mask      (seam_mask),
      .seam_slot      (seam_slot),
      .seam_written   (seam_written[b]),
      .slot_busy      (bank_busy[b])
    );
  end

  frw_scoreboard #(
    .BANKS             (BANKS)
  ) u_scoreboard (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_left          (cfg_left),
    .cfg_right         (cfg_right),
    .start_accepted    (start_accepted),
    .open_valid        (open_valid),
    .open_slot         (open_slot),
    .open_row          (open_row),
    .flush_done        (flush_done),
    .flush_slot        (flush_slot),
    .bank_busy         (bank_busy),
    .completion_valid  (completion_valid),
    .completion_data   (completion_data),
    .right_issued      (right_issued),
    .right_done        (right_done),
    .right_slot        (right_slot),
    .slot_freed        (slot_freed),
    .slot_free         (slot_free),
    .seam_target_valid (seam_target_valid),
    .seam_target       (seam_target),
    .seam_target_ready (seam_target_ready),
    .seam_row          (seam_head_row),
    .seam_oldest_row   (seam_oldest_row),
    .slot_frame_first  (slot_frame_first),
    .slot_frame_last   (slot_frame_last),
    .sb_ready          (sb_ready),
    .sb_lines          (sb_lines)
  );

  frw_reader #(
    .BANKS (BANKS)
  ) u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .rel_req          (rel_req),
    .rel_plane        (rel_plane),
    .rel_line         (rel_line),
    .rel_last         (rel_last),
    .slot_frame_first (slot_frame_first),
    .slot_frame_last  (slot_frame_last),
    .slot_freed       (slot_freed),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .ret_tag          (ret_tag)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
