// ==========================================================================
// frw_merge.sv  Read-modify-write merge for one bank
// ==========================================================================

module frw_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [159:0] read_data,

  input  logic         gather_valid,
  output logic         gather_ready,
  input  logic [7:0]   gather_address,
  input  logic [159:0] gather_data,
  input  logic [15:0]  gather_mask,
  input  logic         gather_slot,

  input  logic         seam_valid,
  output logic         seam_ready,
  input  logic [7:0]   seam_address,
  input  logic [159:0] seam_data,
  input  logic [15:0]  seam_mask,
  input  logic         seam_slot,
  output logic         seam_written,

  output logic [1:0]   slot_busy
);

  logic         request_valid;
  logic         request_seam;
  logic         request_slot;
  logic [7:0]   request_address;
  logic [159:0] request_data;
  logic [15:0]  request_mask;
  logic         request_plain;
  logic         request_load;
  logic         request_free;
  logic         request_clk;

  logic         readback_valid;
  logic         readback_seam;
  logic         readback_slot;
  logic [7:0]   readback_address;
  logic [159:0] readback_data;
  logic [15:0]  readback_mask;
  logic         readback_move;
  logic         readback_hold;
  logic         readback_load;
  logic         readback_clk;

  logic         writeback_valid;
  logic         writeback_seam;
  logic         writeback_slot;
  logic [7:0]   writeback_address;
  logic [159:0] writeback_data;
  logic         writeback_free;
  logic         writeback_load;
  logic         writeback_clk;

  logic         write_now;
  logic         read_now;
  logic         plain_move;
  logic         bypass;
  logic [159:0] old_word;
  logic [159:0] merged_word;

  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;

  // Port schedule: reader, then write-back, then read-back
  assign write_now      = writeback_valid & ~read_enable;
  assign writeback_free = ~writeback_valid | write_now;
  assign request_plain  = &request_mask;
  assign read_now       = request_valid & ~request_plain & ~read_enable & ~writeback_valid;
  assign plain_move     = request_valid & request_plain & ~readback_valid & writeback_free;
  assign readback_move  = readback_valid & writeback_free;

  // Request register, gather first
  assign request_free = ~request_valid | read_now | plain_move;
  assign gather_ready = request_free;
  assign seam_ready   = request_free & ~gather_valid;
  assign request_load = request_free & (gather_valid | seam_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else if (request_free)
      request_valid <= gather_valid | seam_valid;
  end

  frw_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (gather_valid) begin
      request_seam    <= 1'b0;
      request_slot    <= gather_slot;
      request_address <= gather_address;
      request_data    <= gather_data;
      request_mask    <= gather_mask;
    end else begin
      request_seam    <= 1'b1;
      request_slot    <= seam_slot;
      request_address <= seam_address;
      request_data    <= seam_data;
      request_mask    <= seam_mask;
    end
  end

  // Old word, bypassed from a write-back to the same word
  assign bypass   = writeback_valid & (writeback_address == readback_address);
  assign old_word = bypass ? writeback_data : read_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (readback_mask[i])
        merged_word[10*i +: 10] = readback_data[10*i +: 10];
      else
        merged_word[10*i +: 10] = old_word[10*i +: 10];
    end
  end

  // Read-back stage
  // The SRAM word is valid for one cycle only, so an entry that cannot move
  // on keeps its merged word and a full mask.
  assign readback_hold = readback_valid & ~readback_move & ~(&readback_mask);
  assign readback_load = read_now | readback_hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      readback_valid <= 1'b0;
    else if (read_now)
      readback_valid <= 1'b1;
    else if (readback_move)
      readback_valid <= 1'b0;
  end

  frw_clock_gate u_readback_gate (
    .clk       (clk),
    .enable    (readback_load),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (read_now) begin
      readback_seam    <= request_seam;
      readback_slot    <= request_slot;
      readback_address <= request_address;
      readback_data    <= request_data;
      readback_mask    <= request_mask;
    end else begin
      readback_data    <= merged_word;
      readback_mask    <= '1;
    end
  end

  // Write-back register
  assign writeback_load = readback_move | plain_move;

  always_ff @(posedge clk) begin
    if (!rst_n)
      writeback_valid <= 1'b0;
    else if (writeback_load)
      writeback_valid <= 1'b1;
    else if (write_now)
      writeback_valid <= 1'b0;
  end

  frw_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_load),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    if (readback_move) begin
      writeback_seam    <= readback_seam;
      writeback_slot    <= readback_slot;
      writeback_address <= readback_address;
      writeback_data    <= merged_word;
    end else begin
      writeback_seam    <= request_seam;
      writeback_slot    <= request_slot;
      writeback_address <= request_address;
      writeback_data    <= request_data;
    end
  end

  // Bank port
  assign bank_enable  = read_enable | writeback_valid | read_now;
  assign bank_write   = write_now;
  assign bank_address = read_enable ? read_address : (writeback_valid ? writeback_address : request_address);

  frw_bank u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (writeback_data),
    .read_data  (read_data)
  );

  // Completion status
  assign seam_written = write_now & writeback_seam;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = (request_valid   & (request_slot   == 1'(s)))
                   | (readback_valid  & (readback_slot  == 1'(s)))
                   | (writeback_valid & (writeback_slot == 1'(s)));
    end
  end

endmodule
