// ---------------------------------------------------------------
// xtc_input_reg.sv   Sequencer event register at the spine
// ---------------------------------------------------------------

module xtc_input_reg
  import xtc_pkg::*;
(
  input  logic                            clk_vec,
  input  logic                            rst_vec_n,
  input  logic [CHANNELS-1:0]             seq_valid,
  input  logic [CHANNELS-1:0]             seq_pol,
  input  logic [CHANNELS*COARSE_BITS-1:0] seq_coarse,
  input  logic [CHANNELS*FINE_BITS-1:0]   seq_fine,
  output logic [CHANNELS-1:0]             event_valid,
  output logic [CHANNELS-1:0]             event_pol,
  output logic [CHANNELS*COARSE_BITS-1:0] event_coarse,
  output logic [CHANNELS*FINE_BITS-1:0]   event_fine
);

  // ---------------------------------------------------------------
  // Valids
  // ---------------------------------------------------------------

  // Events presented while rst_vec_n is low are dropped. The clear is
  // synchronous, so the event of the first cycle after release is kept.
  always_ff @(posedge clk_vec) begin
    if (!rst_vec_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= seq_valid;
    end
  end

  // ---------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------

  always_ff @(posedge clk_vec) begin
    event_pol    <= seq_pol;
    event_coarse <= seq_coarse;
    event_fine   <= seq_fine;
  end

endmodule
