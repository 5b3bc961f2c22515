// ---------------------------------------------------------------
// xtc_table_ram.sv   Correction table macro with scan observe
// ---------------------------------------------------------------

module xtc_table_ram (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       sel0,
  input  logic       write0,
  input  logic [9:0] addr0,
  input  logic [7:0] wdata0,
  output logic [7:0] rdata0,
  input  logic       sel1,
  input  logic [9:0] addr1,
  output logic [7:0] rdata1
);

  logic [7:0] dout0;
  logic [7:0] dout1;

  // ---------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------

  // test_mode deselects both ports, so scan shift and capture never
  // touch the array.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk),
    .csb0   (!(sel0 && !test_mode)),
    .web0   (!write0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (!(sel1 && !test_mode)),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // ---------------------------------------------------------------
  // Scan observe
  // ---------------------------------------------------------------

  // In test mode the read data carries the port inputs instead, so
  // that scan capture sees the address and select logic in front of
  // the macro.
  assign rdata0 = test_mode ? (addr0[7:0] ^ wdata0 ^ {4'b0, sel0, write0, addr0[9:8]}) : dout0;
  assign rdata1 = test_mode ? (addr1[7:0] ^ {5'b0, sel1, addr1[9:8]}) : dout1;

endmodule
