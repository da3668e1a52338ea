// ==========================================================================
// frw_word_map.sv  Slot word to bank and SRAM address map
// ==========================================================================

module frw_word_map #(
  parameter  int BANKS     = 4,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                 slot,
  input  logic [1:0]           plane,
  input  logic [5:0]           line,
  input  logic [1:0]           column,
  output logic [BANK_BITS-1:0] bank,
  output logic [7:0]           address
);

  localparam int DEPTH = (384 + BANKS - 1) / BANKS;

  logic [1:0] rotation;
  logic [8:0] word;
  logic [7:0] offset;

  // Word number inside the slot
  assign rotation = line[1:0] + column;

  always_comb begin
    if (plane == 2'd0)
      word = {1'b0, line, rotation};
    else
      word = {2'b10, plane[1], line[4:2], column[0], rotation};
  end

  // Bank and address
  assign bank    = BANK_BITS'(word % 9'(BANKS));
  assign offset  = 8'(word / 9'(BANKS));
  assign address = offset + (slot ? 8'(DEPTH) : 8'd0);

endmodule
