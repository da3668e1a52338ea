// ==========================================================================
// frw_bank.sv  One bank: 256x128 and 256x32 SRAMs
// ==========================================================================

module frw_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [159:0] write_data,
  output logic [159:0] read_data
);

  frw_sram_256x128 u_sram_wide (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  frw_sram_256x32 u_sram_narrow (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[159:128]),
    .read_data  (read_data[159:128])
  );

endmodule
