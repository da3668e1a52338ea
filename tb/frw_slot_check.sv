// ==========================================================================
// frw_slot_check.sv  Slot completion check bound into each slice
// ==========================================================================

// Bank writes of the last clock edge, by slice and slot
package frw_slot_check_pkg;

  localparam int SLICES       = 8;
  localparam int SLOT_WORDS   = 384;
  localparam int BANKS_FEWEST = 3;
  localparam int BANKS_MOST   = 6;

  bit [1:0] written  [SLICES];
  int       probes   [SLICES];
  int       checkers [SLICES];
  int       banks    [SLICES];

  // Slice number from an instance path, 0 outside a u_slice_ instance
  function automatic int slice_of(string path);
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "u_slice_")
        return path.getc(i + 8) - "0";
    return 0;
  endfunction

  // Banks of a slice, from its BANKS where the bind could read it, else
  // from its bank probes
  function automatic int bank_count(int slice);
    return banks[slice] != 0 ? banks[slice] : probes[slice];
  endfunction

  // Words a bank a slot, as the word map places them
  function automatic int slot_depth(int slice);
    return (SLOT_WORDS + bank_count(slice) - 1) / bank_count(slice);
  endfunction

endpackage

// ==========================================================================
// Bank write probe, bound to the 256x128 half of every bank
// ==========================================================================

// Both halves of a bank share enable, write and address, so one is enough.
module frw_bank_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int slice;

  initial begin
    slice = frw_slot_check_pkg::slice_of($sformatf("%m"));
    frw_slot_check_pkg::probes[slice]++;
  end

  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1)
      frw_slot_check_pkg::written[slice][int'(addr_in) >= frw_slot_check_pkg::slot_depth(slice)] = 1'b1;

endmodule

// ==========================================================================
// Completion check, bound to every slice
// ==========================================================================

// A slot is reported by sb_ready only once every write of its superblock is
// in the banks, so no bank write may reach the slot from the edge after its
// sb_ready until its last burst is requested. Slots are reported and read in
// decode order, superblock n in slot n mod 2, starting from slot 0 after a
// reset. The check runs at the falling edge, on the writes of the rising
// edge before it.
module frw_slot_check #(
  parameter int BANKS = 0
) (
  input logic clk,
  input logic rst_n,
  input logic sb_ready,
  input logic rel_req,
  input logic rel_last
);

  int       slice;
  bit [1:0] reported;
  bit       report_slot;
  bit       read_slot;

  initial begin
    slice = frw_slot_check_pkg::slice_of($sformatf("%m"));
    frw_slot_check_pkg::checkers[slice]++;
    frw_slot_check_pkg::banks[slice] = BANKS;
  end

  // Reset seen, as the design's own assertions take it: rst_n comes from the
  // third stage of the reset pipeline, so its first three values are random
  // start values and only a low held for two edges after them counts.
  int start_edges = 0;
  bit reset_low   = 1'b0;
  bit reset_seen  = 1'b0;

  always @(posedge clk) begin
    if (start_edges < 3)
      start_edges++;
    reset_seen = reset_seen || (reset_low && rst_n === 1'b0);
    reset_low  = rst_n === 1'b0 && start_edges == 3;
  end

  always @(negedge clk) begin
    if (!reset_seen || rst_n !== 1'b1) begin
      reported    = 2'b00;
      report_slot = 1'b0;
      read_slot   = 1'b0;
    end else begin
      for (int s = 0; s < 2; s++)
        if (frw_slot_check_pkg::written[slice][s] && reported[s])
          frw_tb.fail($sformatf("slice %0d: bank write into slot %0d after its sb_ready", slice, s));
      if (sb_ready === 1'b1) begin
        reported[report_slot] = 1'b1;
        report_slot           = ~report_slot;
      end
      if (rel_req === 1'b1 && rel_last === 1'b1) begin
        reported[read_slot] = 1'b0;
        read_slot           = ~read_slot;
      end
    end
    frw_slot_check_pkg::written[slice] = 2'b00;
  end

endmodule

// ==========================================================================
// Bound instances, counted once at the first falling edge
// ==========================================================================

// A bind whose target module is missing attaches nothing and gives no
// warning, so a missing probe or check fails the run instead.
module frw_slot_check_count (
  input logic clk
);

  int banks;

  initial begin
    @(negedge clk);
    for (int k = 0; k < frw_slot_check_pkg::SLICES; k++) begin
      banks = frw_slot_check_pkg::bank_count(k);
      if (frw_slot_check_pkg::checkers[k] != 1 || frw_slot_check_pkg::probes[k] != banks
          || banks < frw_slot_check_pkg::BANKS_FEWEST || banks > frw_slot_check_pkg::BANKS_MOST)
        frw_tb.fail($sformatf("slot check: slice %0d has %0d checks and %0d bank probes, not 1 and %0d (3 to 6)", k,
                              frw_slot_check_pkg::checkers[k], frw_slot_check_pkg::probes[k], banks));
    end
    if (frw_slot_check_pkg::banks[0] != 0)
      $display("slot check: BANKS %0d, %0d words a bank a slot", frw_slot_check_pkg::bank_count(0),
               frw_slot_check_pkg::slot_depth(0));
    else
      $display("slot check: %0d bank probes, %0d words a bank a slot", frw_slot_check_pkg::bank_count(0),
               frw_slot_check_pkg::slot_depth(0));
  end

endmodule

bind fakeram_256x128 frw_bank_probe u_bank_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

// A slice netlist has no parameters to read. Only the RTL bench of
// scripts/run_bench.sh defines FRW_SLICE_BANKS and passes BANKS, and any
// other bench takes the bank count from the probes.
`ifdef FRW_SLICE_BANKS
bind frw_slice frw_slot_check #(
  .BANKS (BANKS)
) u_slot_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .sb_ready (sb_ready),
  .rel_req  (rel_req),
  .rel_last (rel_last)
);
`else
bind frw_slice frw_slot_check u_slot_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .sb_ready (sb_ready),
  .rel_req  (rel_req),
  .rel_last (rel_last)
);
`endif

bind frw_tb frw_slot_check_count u_slot_check_count (
  .clk (clk)
);
