// ---------------------------------------------------------------
// xtc_quad_channel.sv   Compensation slice of one victim channel
// ---------------------------------------------------------------

module xtc_quad_channel
  import xtc_pkg::*;
(
  input  logic                                  clk_vec,
  input  logic                                  rst_vec_n,
  input  logic                                  scan_en,
  input  logic                                  cfg_write,
  input  logic [CFG_ITEM_BITS-1:0]              cfg_item,
  input  logic [CFG_DATA_BITS-1:0]              cfg_wdata,
  output logic [CFG_DATA_BITS-1:0]              cfg_read_data,
  input  logic                                  use_table,
  input  logic                                  vic_valid,
  input  logic                                  vic_pol,
  input  logic [COARSE_BITS-1:0]                vic_coarse,
  input  logic [FINE_BITS-1:0]                  vic_fine,
  input  logic [AGGRESSORS-1:0]                 agg_valid,
  input  logic [AGGRESSORS-1:0]                 agg_pol,
  input  logic [AGGRESSORS-1:0][COARSE_BITS-1:0] agg_coarse,
  output logic                                  tab_ren,
  output logic [INDEX_BITS-1:0]                 tab_addr,
  input  logic [CORRECTION_BITS-1:0]            tab_rdata,
  output logic [1:0]                            out_valid,
  output logic [1:0]                            out_pol,
  output logic [1:0][COARSE_BITS-1:0]           out_coarse,
  output logic [1:0][FINE_BITS-1:0]             out_fine
);

  // ---------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------

  logic [AGGRESSORS-1:0][BUCKETS-1:0][WEIGHT_BITS-1:0] weight;
  logic [EDGES-1:0][WEIGHT_BITS-1:0]                   window_edge;
  logic [DESKEW_BITS-1:0]                              deskew;

  xtc_quad_config u_config (
    .clk_vec     (clk_vec),
    .rst_vec_n   (rst_vec_n),
    .scan_en     (scan_en),
    .write       (cfg_write),
    .item        (cfg_item),
    .wdata       (cfg_wdata),
    .read_data   (cfg_read_data),
    .weight      (weight),
    .window_edge (window_edge),
    .deskew      (deskew)
  );

  // ---------------------------------------------------------------
  // Victim and window sums
  // ---------------------------------------------------------------

  logic                              victim_valid;
  logic                              victim_pol;
  logic [TIME_BITS-1:0]              victim_time;
  logic [EDGES-1:0][WINDOW_BITS-1:0] window_sum;

  xtc_quad_window u_window (
    .clk_vec     (clk_vec),
    .rst_vec_n   (rst_vec_n),
    .vic_valid   (vic_valid),
    .vic_pol     (vic_pol),
    .vic_coarse  (vic_coarse),
    .vic_fine    (vic_fine),
    .window_edge (window_edge),
    .valid       (victim_valid),
    .pol         (victim_pol),
    .time_code   (victim_time),
    .window_sum  (window_sum)
  );

  // ---------------------------------------------------------------
  // Aggressor terms
  // ---------------------------------------------------------------

  logic [AGGRESSORS-1:0][WEIGHT_BITS-1:0] term;
  logic [AGGRESSORS-1:0]                  term_carry;

  for (genvar j = 0; j < AGGRESSORS; j++) begin : g_slot
    xtc_quad_term u_term (
      .agg_valid  (agg_valid[j]),
      .agg_pol    (agg_pol[j]),
      .agg_coarse (agg_coarse[j]),
      .victim_pol (victim_pol),
      .window_sum (window_sum),
      .weight     (weight[j]),
      .term       (term[j]),
      .carry      (term_carry[j])
    );
  end

  // ---------------------------------------------------------------
  // Carry-save sum
  // ---------------------------------------------------------------

  logic [SUM_ROW_BITS-1:0]   sum_row;
  logic [CARRY_ROW_BITS-1:0] carry_row;
  logic [1:0]                carry_spare;

  xtc_quad_sum_tree u_sum_tree (
    .term        (term),
    .carry_in    (term_carry),
    .sum_row     (sum_row),
    .carry_row   (carry_row),
    .carry_spare (carry_spare)
  );

  // ---------------------------------------------------------------
  // Table address
  // ---------------------------------------------------------------

  logic                 address_valid;
  logic                 address_pol;
  logic [TIME_BITS-1:0] address_time;

  xtc_quad_address u_address (
    .clk_vec      (clk_vec),
    .rst_vec_n    (rst_vec_n),
    .use_table    (use_table),
    .victim_valid (victim_valid),
    .victim_pol   (victim_pol),
    .victim_time  (victim_time),
    .sum_row      (sum_row),
    .carry_row    (carry_row),
    .carry_spare  (carry_spare),
    .tab_ren      (tab_ren),
    .tab_addr     (tab_addr),
    .valid        (address_valid),
    .pol          (address_pol),
    .time_code    (address_time)
  );

  // ---------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------

  logic                 edge_valid;
  logic                 edge_pol;
  logic                 edge_carried;
  logic [TIME_BITS-1:0] edge_time;

  xtc_quad_correct u_correct (
    .clk_vec           (clk_vec),
    .rst_vec_n         (rst_vec_n),
    .address_valid     (address_valid),
    .address_pol       (address_pol),
    .address_time      (address_time),
    .address_read      (tab_ren),
    .tab_rdata         (tab_rdata),
    .deskew            (deskew),
    .valid             (edge_valid),
    .pol               (edge_pol),
    .carried           (edge_carried),
    .time_code         (edge_time)
  );

  // ---------------------------------------------------------------
  // Reorder
  // ---------------------------------------------------------------

  xtc_quad_reorder u_reorder (
    .clk_vec      (clk_vec),
    .rst_vec_n    (rst_vec_n),
    .edge_valid   (edge_valid),
    .edge_pol     (edge_pol),
    .edge_carried (edge_carried),
    .edge_time    (edge_time),
    .out_valid    (out_valid),
    .out_pol      (out_pol),
    .out_coarse   (out_coarse),
    .out_fine     (out_fine)
  );

endmodule
