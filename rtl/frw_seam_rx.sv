// ==========================================================================
// frw_seam_rx.sv  Seam beat receive FIFO and completions
// ==========================================================================

module frw_seam_rx #(
  parameter  int BANKS     = 4,
  parameter  int ENTRIES   = 32,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int INDEX     = $clog2(ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 seam_in_valid,
  input  logic [91:0]          seam_in_data,
  output logic                 stat_out_valid,
  output logic [3:0]           stat_out_data,

  input  logic                 target_valid,
  input  logic                 target,
  input  logic                 target_ready,
  input  logic [2:0]           oldest_row,
  output logic [2:0]           head_row,
  output logic                 right_issued,
  output logic                 right_done,
  output logic                 right_slot,

  output logic [BANKS-1:0]     write_valid,
  input  logic [BANKS-1:0]     write_ready,
  output logic [7:0]           write_address,
  output logic [159:0]         write_data,
  output logic [15:0]          write_mask,
  output logic                 write_slot,
  input  logic [BANKS-1:0]     write_done
);

  // Link capture
  // No reset, so that nothing stands between the pin and the register. The
  // sending slice clears its link register in the first reset cycle, and
  // this register takes that zero in the second.
  logic         beat_valid;
  logic [91:0]  beat_data;

  always_ff @(posedge clk) begin
    beat_valid <= seam_in_valid;
    beat_data  <= seam_in_data;
  end

  // Receive FIFO
  logic [ENTRIES-1:0][91:0]  entry;
  logic [ENTRIES-1:0]        entry_clk;
  logic [INDEX:0]            write_pointer;
  logic [INDEX:0]            read_pointer;
  logic                      head_valid;
  logic [91:0]               head;
  logic                      pop;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    frw_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid & (write_pointer[INDEX-1:0] == INDEX'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [91:0]  stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= beat_data;
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head       = entry[read_pointer[INDEX-1:0]];

  // Head beat fields
  logic       head_last;
  logic [1:0] head_plane;
  logic [5:0] head_line;
  logic       head_luma;

  // A luma beat writes samples 8 to 15 of word 3, a chroma beat samples
  // 12 to 15 of word 1 (interface specification, section 5.1).
  assign head_last  = head[91];
  assign head_row   = head[90:88];
  assign head_plane = head[87:86];
  assign head_line  = head[85:80];
  assign head_luma  = head_plane == 2'd0;

  // Issue register
  logic                 issue_valid;
  logic [BANK_BITS-1:0] issue_bank;
  logic [7:0]           issue_address;
  logic [79:0]          issue_samples;
  logic                 issue_luma;
  logic                 issue_slot;
  logic                 issue_accept;
  logic                 issue_clk;
  logic [BANK_BITS-1:0] head_bank;
  logic [7:0]           head_address;

  // The last beat of a seam goes alone, after every other beat has
  // completed, so that its completion is sent last and every completion in
  // flight carries one row tag.
  logic [4:0] in_flight;
  logic [4:0] written;
  logic [2:0] current_row;
  logic       last_pending;
  logic       last_slot;
  logic       quiet;
  logic       send;

  assign quiet = ~issue_valid & (in_flight == 5'd0);
  assign pop   = head_valid & target_valid & target_ready & ~last_pending
               & (~issue_valid | issue_accept)
               & (quiet | ~head_last);
  assign right_issued = pop & head_last;

  frw_word_map #(
    .BANKS (BANKS)
  ) u_map (
    .slot    (target),
    .plane   (head_plane),
    .line    (head_line),
    .column  ({head_luma, 1'b1}),
    .bank    (head_bank),
    .address (head_address)
  );

  assign issue_accept = issue_valid & write_ready[issue_bank];

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else if (pop)
      issue_valid <= 1'b1;
    else if (issue_accept)
      issue_valid <= 1'b0;
  end

  frw_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bank    <= head_bank;
    issue_address <= head_address;
    issue_samples <= head[79:0];
    issue_luma    <= head_luma;
    issue_slot    <= target;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      write_valid[b] = issue_valid & (issue_bank == BANK_BITS'(b));
  end

  assign write_address = issue_address;
  assign write_data    = {issue_samples, issue_samples};
  assign write_mask    = {issue_luma ? 8'hFF : 8'hF0, 8'h00};
  assign write_slot    = issue_slot;

  // Completion counts
  logic [2:0] done_count;

  always_comb begin
    done_count = 3'd0;
    for (int b = 0; b < BANKS; b++)
      done_count = done_count + 3'(write_done[b]);
  end

  assign send = written != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight    <= 5'd0;
      written      <= 5'd0;
      current_row  <= 3'd0;
      last_pending <= 1'b0;
      last_slot    <= 1'b0;
    end else begin
      in_flight <= in_flight + 5'(issue_accept) - 5'(send);
      written   <= written + 5'(done_count) - 5'(send);
      if (pop) begin
        current_row <= head_row;
        last_slot   <= target;
      end
      if (pop & head_last)
        last_pending <= 1'b1;
      else if (send)
        last_pending <= 1'b0;
    end
  end

  // Checks begin once rst_n has been low for two cycles. rst_n comes from
  // the third register of the reset pipeline, so its first three values can
  // be random start values, and only lows after them count. These registers
  // feed assertions alone and are given start values.
  logic [1:0] start_edges_q = 2'd0;
  logic       reset_low_q = 1'b0;
  logic       reset_seen_q = 1'b0;

  always @(posedge clk) begin
    start_edges_q <= start_edges_q + 2'(start_edges_q != 2'd3);
    reset_low_q <= !rst_n && start_edges_q == 2'd3;
    reset_seen_q <= reset_seen_q || (reset_low_q && !rst_n);
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen_q) begin
      if (beat_valid)
        no_fifo_overflow: assert ((write_pointer - read_pointer) != (INDEX+1)'(ENTRIES));
      if (pop)
        pop_oldest_row: assert (head_row == oldest_row);
      if (pop & ~quiet)
        pop_current_row: assert (head_row == current_row);
    end
  end

  // Status link and right seam done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_out_valid <= 1'b0;
      right_done     <= 1'b0;
    end else begin
      stat_out_valid <= send;
      right_done     <= send & last_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      stat_out_data <= {last_pending, current_row};
      right_slot    <= last_slot;
    end
  end

endmodule
