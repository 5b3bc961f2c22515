// ---------------------------------------------------------------
// xtc_quad_correct.sv   Table read data and corrected time
// ---------------------------------------------------------------

module xtc_quad_correct
  import xtc_pkg::*;
(
  input  logic                       clk_vec,
  input  logic                       rst_vec_n,
  input  logic                       address_valid,
  input  logic                       address_pol,
  input  logic [TIME_BITS-1:0]       address_time,
  input  logic                       address_read,
  input  logic [CORRECTION_BITS-1:0] tab_rdata,
  input  logic [DESKEW_BITS-1:0]     deskew,
  output logic                       valid,
  output logic                       pol,
  output logic                       carried,
  output logic [TIME_BITS-1:0]       time_code
);

  // ---------------------------------------------------------------
  // Stage n+4, table read under way
  // ---------------------------------------------------------------

  logic                 read_valid;
  logic                 read_pol;
  logic [TIME_BITS-1:0] read_time;
  logic                 read_enable;

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk_vec) begin
    read_pol       <= address_pol;
    read_time      <= address_time;
    read_enable    <= address_read;
  end

  // ---------------------------------------------------------------
  // Stage n+5, table read data
  // ---------------------------------------------------------------

  // The table data is valid only after the falling edge, so this capture
  // has half a cycle. An event without a table read takes a zero
  // correction.
  logic                       data_valid;
  logic                       data_pol;
  logic [TIME_BITS-1:0]       data_time;
  logic [CORRECTION_BITS-1:0] correction;

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_vec) begin
    data_pol   <= read_pol;
    data_time  <= read_time;
    correction <= read_enable ? tab_rdata : '0;
  end

  // ---------------------------------------------------------------
  // Corrected time
  // ---------------------------------------------------------------

  // correction + 128 is the correction with its sign bit inverted, which
  // keeps every operand unsigned.
  logic [CORRECTION_BITS-1:0] shifted_correction;
  logic [TIME_BITS:0]         corrected;

  assign shifted_correction = correction ^ {1'b1, {(CORRECTION_BITS - 1){1'b0}}};
  assign corrected          = (TIME_BITS + 1)'(data_time) + (TIME_BITS + 1)'(deskew) + (TIME_BITS + 1)'(shifted_correction);

  // ---------------------------------------------------------------
  // Stage n+6
  // ---------------------------------------------------------------

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      valid <= 1'b0;
    end else begin
      valid <= data_valid;
    end
  end

  always_ff @(posedge clk_vec) begin
    pol       <= data_pol;
    carried   <= corrected[TIME_BITS];
    time_code <= corrected[TIME_BITS-1:0];
  end

endmodule
