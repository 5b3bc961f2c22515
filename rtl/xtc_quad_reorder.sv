// ---------------------------------------------------------------
// xtc_quad_reorder.sv   Carried-edge merge and output slots
// ---------------------------------------------------------------

module xtc_quad_reorder
  import xtc_pkg::*;
(
  input  logic                       clk_vec,
  input  logic                       rst_vec_n,
  input  logic                       edge_valid,
  input  logic                       edge_pol,
  input  logic                       edge_carried,
  input  logic [TIME_BITS-1:0]       edge_time,
  output logic [1:0]                 out_valid,
  output logic [1:0]                 out_pol,
  output logic [1:0][COARSE_BITS-1:0] out_coarse,
  output logic [1:0][FINE_BITS-1:0]   out_fine
);

  // ---------------------------------------------------------------
  // Pending carried edge
  // ---------------------------------------------------------------

  logic                 pending_valid;
  logic                 pending_pol;
  logic [TIME_BITS-1:0] pending_time;

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= edge_valid & edge_carried;
    end
  end

  always_ff @(posedge clk_vec) begin
    pending_pol  <= edge_pol;
    pending_time <= edge_time;
  end

  // ---------------------------------------------------------------
  // Slot selection
  // ---------------------------------------------------------------

  // The carried edge always leaves first. An own edge that would come
  // earlier is moved to the carried edge's time, so that the pin takes
  // both transitions in their source order.
  logic                 own_valid;
  logic [TIME_BITS-1:0] own_time;
  logic [1:0]           slot_valid;
  logic [1:0]           slot_pol;
  logic [TIME_BITS-1:0] slot_time [2];

  assign own_valid = edge_valid & !edge_carried;
  assign own_time  = pending_valid && edge_time < pending_time ? pending_time : edge_time;

  always_comb begin
    slot_valid   = '0;
    slot_pol     = '0;
    slot_time[0] = '0;
    slot_time[1] = '0;
    if (pending_valid) begin
      slot_valid[0] = 1'b1;
      slot_pol[0]   = pending_pol;
      slot_time[0]  = pending_time;
      if (own_valid) begin
        slot_valid[1] = 1'b1;
        slot_pol[1]   = edge_pol;
        slot_time[1]  = own_time;
      end
    end else if (own_valid) begin
      slot_valid[0] = 1'b1;
      slot_pol[0]   = edge_pol;
      slot_time[0]  = edge_time;
    end
  end

  // ---------------------------------------------------------------
  // Stage n+7
  // ---------------------------------------------------------------

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      out_valid  <= '0;
      out_pol    <= '0;
      out_coarse <= '0;
      out_fine   <= '0;
    end else begin
      out_valid <= slot_valid;
      out_pol   <= slot_pol;
      for (int i = 0; i < 2; i++) begin
        out_coarse[i] <= slot_time[i][TIME_BITS-1:FINE_BITS];
        out_fine[i]   <= slot_time[i][FINE_BITS-1:0];
      end
    end
  end

endmodule
