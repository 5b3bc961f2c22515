// ---------------------------------------------------------------
// xtc_quad_csa.sv   Three-to-two carry-save adder row
// ---------------------------------------------------------------

module xtc_quad_csa
  import xtc_pkg::*;
(
  input  logic [SUM_BITS-1:0] a,
  input  logic [SUM_BITS-1:0] b,
  input  logic [SUM_BITS-1:0] c,
  input  logic                carry_in,
  output logic [SUM_BITS-1:0] sum,
  output logic [SUM_BITS-1:0] carry
);

  // The carry row is shifted up one place, which frees its lowest bit for
  // a carry input. The carry out of the top bit is dropped because the
  // sum is taken modulo 2**SUM_BITS.
  logic [SUM_BITS-2:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0]) | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
  assign carry    = {majority, carry_in};

endmodule
