// ---------------------------------------------------------------
// xtc_crossbar.sv   Neighbor gather and crossbar register
// ---------------------------------------------------------------

module xtc_crossbar
  import xtc_pkg::*;
(
  input  logic                                       clk_vec,
  input  logic                                       rst_vec_n,
  input  logic                                       scan_en,
  input  logic [CHANNELS-1:0]                        event_valid,
  input  logic [CHANNELS-1:0]                        event_pol,
  input  logic [CHANNELS*COARSE_BITS-1:0]            event_coarse,
  input  logic                                       select_write,
  input  logic [3:0]                                 select_channel,
  input  logic [2:0]                                 select_slot,
  input  logic [4:0]                                 select_wdata,
  output logic [4:0]                                 select_rdata,
  output logic [CHANNELS*AGGRESSORS-1:0]             agg_valid,
  output logic [CHANNELS*AGGRESSORS-1:0]             agg_pol,
  output logic [CHANNELS*AGGRESSORS*COARSE_BITS-1:0] agg_coarse
);

  logic [CHANNELS-1:0][AGGRESSORS-1:0][3:0] source;
  logic [CHANNELS-1:0][AGGRESSORS-1:0]      enable;

  // ---------------------------------------------------------------
  // Selects
  // ---------------------------------------------------------------

  xtc_crossbar_select u_select (
    .clk_vec   (clk_vec),
    .rst_vec_n (rst_vec_n),
    .scan_en   (scan_en),
    .write     (select_write),
    .channel   (select_channel),
    .slot      (select_slot),
    .wdata     (select_wdata),
    .rdata     (select_rdata),
    .source    (source),
    .enable    (enable)
  );

  // ---------------------------------------------------------------
  // Gather and register
  // ---------------------------------------------------------------

  // The valid has no reset. It is only used together with the victim
  // of the same input-register cycle, and that valid is cleared.
  for (genvar v = 0; v < CHANNELS; v++) begin : g_victim
    for (genvar j = 0; j < AGGRESSORS; j++) begin : g_slot
      localparam int SLOT = v * AGGRESSORS + j;

      always_ff @(posedge clk_vec) begin
        agg_valid[SLOT]                             <= enable[v][j] && event_valid[source[v][j]];
        agg_pol[SLOT]                               <= event_pol[source[v][j]];
        agg_coarse[SLOT*COARSE_BITS +: COARSE_BITS] <= event_coarse[source[v][j]*COARSE_BITS +: COARSE_BITS];
      end
    end
  end

endmodule
