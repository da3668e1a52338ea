// ==========================================================================
// frw_gather.sv  Gather buffer of four open 16x4 strips
// ==========================================================================

module frw_gather #(
  parameter  int BANKS     = 4,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    block_valid,
  output logic                    block_ready,
  input  logic [159:0]            block_data,
  input  logic [13:3]             block_tag,
  input  logic                    block_slot,

  output logic [BANKS-1:0]        write_valid,
  input  logic [BANKS-1:0]        write_ready,
  output logic [BANKS-1:0][7:0]   write_address,
  output logic [BANKS-1:0][159:0] write_data,
  output logic [15:0]             write_mask,
  output logic                    write_slot,

  output logic                    flush_done,
  output logic                    flush_slot
);

  // Block fields
  logic [1:0] block_plane;
  logic [1:0] block_column;
  logic [1:0] block_group;
  logic [3:0] block_row;
  logic       block_last;

  assign block_plane  = {block_tag[13], block_tag[12] & ~block_tag[13]};
  assign block_column = block_tag[11:10];
  assign block_group  = block_tag[9:8];
  assign block_row    = block_tag[7:4];
  assign block_last   = block_tag[3];

  // Strip state
  logic [3:0]             strip_valid;
  logic [3:0][1:0]        strip_plane;
  logic [3:0][1:0]        strip_column;
  logic [3:0][3:0]        strip_row;
  logic [3:0][3:0]        strip_filled;
  logic [15:0]            strip_older;
  logic [3:0][3:0][159:0] strip_data;
  logic [3:0][3:0]        strip_clk;

  logic       slot;
  logic       flushing;

  // Strips of the superblock being flushed, and the slot of the strip that
  // leaves. Banks other than 4 take the next superblock's blocks during a flush.
  localparam bit OVERLAP = BANKS != 4;

  logic [3:0] flush_strips;
  logic       flush_slot_held;
  logic       leave_flush;
  logic       leave_slot;
  logic       out_flush;
  logic       out_slot;

  logic [3:0] hit;
  logic [3:0] full;
  logic [3:0] oldest;
  logic [3:0] first_free;
  logic [3:0] target;
  logic [3:0] written;
  logic [3:0] leave_candidates;
  logic [3:0] leave_pick;
  logic       take;
  logic       evict;
  logic       leave;
  logic       flush_complete;

  logic [3:0]        out_pending;
  logic [3:0]        out_filled;
  logic [3:0][159:0] out_data;
  logic [3:0][BANK_BITS-1:0] out_bank;
  logic [3:0][7:0]   out_address;
  logic [3:0]        out_selected;
  logic [3:0]        out_accepted;
  logic              out_free;
  logic              out_clk;

  // Strip lookup
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit[i]  = strip_valid[i]
              & ~(OVERLAP & flush_strips[i])
              & (strip_plane[i]  == block_plane)
              & (strip_column[i] == block_column)
              & (strip_row[i]    == block_row);
      full[i] = strip_valid[i] & (&strip_filled[i]);
      oldest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != i)
          oldest[i] = oldest[i] & strip_older[4*i + j];
      end
    end
  end

  always_comb begin
    first_free = 4'b0000;
    for (int i = 3; i >= 0; i--) begin
      if (!strip_valid[i])
        first_free = 4'b0001 << i;
    end
  end

  assign target      = (|hit) ? hit : first_free;
  assign block_ready = (OVERLAP | ~flushing) & (|target);
  assign take        = block_valid & block_ready;
  assign written     = take ? target : 4'b0000;

  // Strips that leave: full ones, every one while flushing, else the oldest
  // when a block finds neither its strip nor a free one. The eviction is
  // registered first, so that the wide strip select comes from registers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      evict <= 1'b0;
    else
      evict <= block_valid & ~flushing & ~(|target) & ~(|full) & ~leave;
  end

  always_comb begin
    leave_candidates = full | (OVERLAP ? flush_strips : (flushing ? strip_valid : 4'b0000)) | (evict ? oldest : 4'b0000);
    leave_pick = 4'b0000;
    for (int i = 3; i >= 0; i--) begin
      if (leave_candidates[i])
        leave_pick = 4'b0001 << i;
    end
  end

  assign leave = (|leave_candidates) & out_free;

  // Strip control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (written[i])
          strip_valid[i] <= 1'b1;
        else if (leave & leave_pick[i])
          strip_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (written[i]) begin
        strip_plane[i]  <= block_plane;
        strip_column[i] <= block_column;
        strip_row[i]    <= block_row;
        if (strip_valid[i])
          strip_filled[i] <= strip_filled[i] | (4'b0001 << block_group);
        else
          strip_filled[i] <= 4'b0001 << block_group;
      end
    end
  end

  // Age order, bit 4*i+j set when strip i is older than strip j
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (written[i] & ~strip_valid[i])
          strip_older[4*i + j] <= 1'b0;
        else if (written[j] & ~strip_valid[j])
          strip_older[4*i + j] <= 1'b1;
      end
    end
  end

  // Strip samples, one clock gate for each 4x4 block position
  for (genvar i = 0; i < 4; i++) begin : g_strip
    for (genvar g = 0; g < 4; g++) begin : g_group
      frw_clock_gate u_gate (
        .clk       (clk),
        .enable    (written[i] & (block_group == 2'(g))),
        .scan_en   (scan_en),
        .gated_clk (strip_clk[i][g])
      );

      logic [159:0] samples;

      always_ff @(posedge strip_clk[i][g]) begin
        samples <= block_data;
      end

      assign strip_data[i][g] = samples;
    end
  end

  // Superblock slot and flush
  if (OVERLAP) begin : g_overlap
    // Outside 4 banks two or more words of a strip can share a bank, and a
    // flush can outlast the pixel block period, so the next superblock fills
    // free strips meanwhile instead of holding the ingress.
    always_ff @(posedge clk) begin
      if (!rst_n)
        flush_strips <= 4'b0000;
      else if (take & block_last)
        flush_strips <= (strip_valid & ~(leave ? leave_pick : 4'b0000)) | written;
      else if (leave)
        flush_strips <= flush_strips & ~leave_pick;
    end

    always_ff @(posedge clk) begin
      if (take & block_last)
        flush_slot_held <= block_slot;
    end

    assign leave_flush    = |(leave_pick & flush_strips);
    assign leave_slot     = leave_flush ? flush_slot_held : slot;
    assign flush_complete = flushing & ~(|flush_strips) & ~((|out_pending) & out_flush);
    assign flush_slot     = flush_slot_held;
    assign write_slot     = out_slot;
  end else begin : g_serial
    assign flush_strips    = 4'b0000;
    assign flush_slot_held = 1'b0;
    assign leave_flush     = 1'b0;
    assign leave_slot      = slot;
    assign flush_complete  = flushing & ~(|strip_valid) & ~(|out_pending);
    assign flush_slot      = slot;
    assign write_slot      = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot       <= 1'b0;
      flushing   <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (take)
        slot <= block_slot;
      if (take & block_last)
        flushing <= 1'b1;
      else if (flush_complete)
        flushing <= 1'b0;
      flush_done <= flush_complete;
    end
  end

  // Leaving strip: key, samples and word addresses
  logic [1:0]   leave_plane;
  logic [1:0]   leave_column;
  logic [3:0]   leave_row;
  logic [3:0]   leave_filled;
  logic [3:0][159:0] leave_groups;
  logic [3:0][159:0] leave_words;
  logic [3:0][BANK_BITS-1:0] leave_bank;
  logic [3:0][7:0] leave_address;

  always_comb begin
    leave_plane  = '0;
    leave_column = '0;
    leave_row    = '0;
    leave_filled = '0;
    leave_groups = '0;
    for (int i = 0; i < 4; i++) begin
      if (leave_pick[i]) begin
        leave_plane  = leave_plane  | strip_plane[i];
        leave_column = leave_column | strip_column[i];
        leave_row    = leave_row    | strip_row[i];
        leave_filled = leave_filled | strip_filled[i];
        leave_groups = leave_groups | strip_data[i];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_word
    for (genvar g = 0; g < 4; g++) begin : g_part
      assign leave_words[j][40*g +: 40] = leave_groups[g][40*j +: 40];
    end

    frw_word_map #(
      .BANKS (BANKS)
    ) u_map (
      .slot    (leave_slot),
      .plane   (leave_plane),
      .line    ({leave_row, 2'(j)}),
      .column  (leave_column),
      .bank    (leave_bank[j]),
      .address (leave_address[j])
    );
  end

  // Output words, one a bank per cycle, lowest word first
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      out_selected[j] = out_pending[j];
      for (int k = 0; k < 4; k++) begin
        if ((k < j) & out_pending[k] & (out_bank[k] == out_bank[j]))
          out_selected[j] = 1'b0;
      end
      out_accepted[j] = out_selected[j] & write_ready[out_bank[j]];
    end
  end

  always_comb begin
    write_valid   = '0;
    write_address = '0;
    write_data    = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 4; j++) begin
        if (out_selected[j] & (out_bank[j] == BANK_BITS'(b))) begin
          write_valid[b]   = 1'b1;
          write_address[b] = write_address[b] | out_address[j];
          write_data[b]    = write_data[b] | out_data[j];
        end
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign write_mask[i] = out_filled[i / 4];
  end

  assign out_free = &(~out_pending | out_accepted);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_pending <= 4'b0000;
    else if (leave)
      out_pending <= 4'b1111;
    else
      out_pending <= out_pending & ~out_accepted;
  end

  frw_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (leave),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_filled  <= leave_filled;
    out_data    <= leave_words;
    out_bank    <= leave_bank;
    out_address <= leave_address;
  end

  if (OVERLAP) begin : g_out_slot
    always_ff @(posedge out_clk) begin
      out_flush <= leave_flush;
      out_slot  <= leave_slot;
    end
  end else begin : g_out_slot_tied
    assign out_flush = 1'b0;
    assign out_slot  = 1'b0;
  end

endmodule
