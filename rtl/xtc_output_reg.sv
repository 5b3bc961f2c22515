// ---------------------------------------------------------------
// xtc_output_reg.sv   Corrected edge register toward the verniers
// ---------------------------------------------------------------

module xtc_output_reg
  import xtc_pkg::*;
(
  input  logic                              clk_vec,
  input  logic [2*CHANNELS-1:0]             out_valid,
  input  logic [2*CHANNELS-1:0]             out_pol,
  input  logic [2*CHANNELS*COARSE_BITS-1:0] out_coarse,
  input  logic [2*CHANNELS*FINE_BITS-1:0]   out_fine,
  output logic [2*CHANNELS-1:0]             vnr_valid,
  output logic [2*CHANNELS-1:0]             vnr_pol,
  output logic [2*CHANNELS*COARSE_BITS-1:0] vnr_coarse,
  output logic [2*CHANNELS*FINE_BITS-1:0]   vnr_fine
);

  // The register has no reset. The partitions clear their output
  // register as soon as rst_vec_n is asserted, so this copy is clear
  // from the first clock edge of a reset and never changes in mid-cycle.
  always_ff @(posedge clk_vec) begin
    vnr_valid  <= out_valid;
    vnr_pol    <= out_pol;
    vnr_coarse <= out_coarse;
    vnr_fine   <= out_fine;
  end

endmodule
