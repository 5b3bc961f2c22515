// ---------------------------------------------------------------
// xtc_quad_address.sv   Table-address register and index saturation
// ---------------------------------------------------------------

module xtc_quad_address
  import xtc_pkg::*;
(
  input  logic                  clk_vec,
  input  logic                  rst_vec_n,
  input  logic                  use_table,
  input  logic                  victim_valid,
  input  logic                  victim_pol,
  input  logic [TIME_BITS-1:0]  victim_time,
  input  logic [SUM_ROW_BITS-1:0]   sum_row,
  input  logic [CARRY_ROW_BITS-1:0] carry_row,
  input  logic [1:0]            carry_spare,
  output logic                  tab_ren,
  output logic [INDEX_BITS-1:0] tab_addr,
  output logic                  valid,
  output logic                  pol,
  output logic [TIME_BITS-1:0]  time_code
);

  // ---------------------------------------------------------------
  // Stage n+3
  // ---------------------------------------------------------------

  // These registers drive the table pins through the adder below, so they
  // take no asynchronous reset. Valid clears on the clock edge and the
  // data fields are not reset.
  logic [SUM_ROW_BITS-1:0]   sum_q;
  logic [CARRY_ROW_BITS-1:0] carry_q;
  logic [1:0]                spare_q;

  always_ff @(posedge clk_vec) begin
    if (!rst_vec_n) begin
      valid <= 1'b0;
    end else begin
      valid <= victim_valid;
    end
  end

  always_ff @(posedge clk_vec) begin
    sum_q     <= sum_row;
    carry_q   <= carry_row;
    spare_q   <= carry_spare;
    pol       <= victim_pol;
    time_code <= victim_time;
  end

  // ---------------------------------------------------------------
  // Carry-propagate add
  // ---------------------------------------------------------------

  // Each term arrives plus 2**(WEIGHT_BITS-1), so the offset of all slots
  // is taken off here, modulo 2**SUM_BITS.
  localparam logic [SUM_BITS-1:0] OFFSET = SUM_BITS'((1 << SUM_BITS) - AGGRESSORS * (1 << (WEIGHT_BITS - 1)));

  logic [SUM_BITS-1:0] total;

  assign total = SUM_BITS'(sum_q) + SUM_BITS'(carry_q) + SUM_BITS'(spare_q[0]) + SUM_BITS'(spare_q[1]) + OFFSET;

  // ---------------------------------------------------------------
  // Saturation and index
  // ---------------------------------------------------------------

  localparam logic [CORRECTION_BITS-1:0] MOST  = {1'b0, {(CORRECTION_BITS - 1){1'b1}}};
  localparam logic [CORRECTION_BITS-1:0] LEAST = {1'b1, {(CORRECTION_BITS - 1){1'b0}}};

  logic                       in_range;
  logic [CORRECTION_BITS-1:0] saturated;

  assign in_range  = total[SUM_BITS-1:CORRECTION_BITS-1] == '0 || total[SUM_BITS-1:CORRECTION_BITS-1] == '1;
  assign saturated = in_range ? total[CORRECTION_BITS-1:0] : total[SUM_BITS-1] ? LEAST : MOST;
  assign tab_addr  = {pol, saturated};
  assign tab_ren   = valid & use_table;

endmodule
