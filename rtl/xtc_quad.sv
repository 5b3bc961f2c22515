// ---------------------------------------------------------------
// xtc_quad.sv   Crosstalk compensation partition of four channels
// ---------------------------------------------------------------

module xtc_quad
  import xtc_pkg::*;
(
  input  logic                                              clk_vec,
  input  logic                                              rst_vec_n,

  input  logic [QUAD_CHANNELS-1:0]                          vic_valid,
  input  logic [QUAD_CHANNELS-1:0]                          vic_pol,
  input  logic [QUAD_CHANNELS*COARSE_BITS-1:0]              vic_coarse,
  input  logic [QUAD_CHANNELS*FINE_BITS-1:0]                vic_fine,

  input  logic [QUAD_CHANNELS*AGGRESSORS-1:0]               agg_valid,
  input  logic [QUAD_CHANNELS*AGGRESSORS-1:0]               agg_pol,
  input  logic [QUAD_CHANNELS*AGGRESSORS*COARSE_BITS-1:0]   agg_coarse,

  output logic [QUAD_CHANNELS-1:0]                          tab_ren,
  output logic [QUAD_CHANNELS*INDEX_BITS-1:0]               tab_addr,
  input  logic [QUAD_CHANNELS*CORRECTION_BITS-1:0]          tab_rdata,

  input  logic                                              cfg_req,
  input  logic                                              cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                          cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]                          cfg_wdata,
  output logic [CFG_DATA_BITS-1:0]                          cfg_rdata,
  input  logic                                              cfg_bypass,

  output logic [2*QUAD_CHANNELS-1:0]                        out_valid,
  output logic [2*QUAD_CHANNELS-1:0]                        out_pol,
  output logic [2*QUAD_CHANNELS*COARSE_BITS-1:0]            out_coarse,
  output logic [2*QUAD_CHANNELS*FINE_BITS-1:0]              out_fine,

  // test_mode has no load here. The table reads that it holds off in shift
  // mode are blocked at the top, next to the SRAMs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                              test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                              scan_en,
  input  logic [2:0]                                        scan_in,
  output logic [2:0]                                        scan_out
);

  // ---------------------------------------------------------------
  // Configuration decode
  // ---------------------------------------------------------------

  logic [1:0]                    cfg_channel;
  logic [CFG_ITEM_BITS-1:0]      cfg_item;
  logic [CFG_DATA_BITS-1:0]      cfg_read_data [QUAD_CHANNELS];

  assign cfg_channel = cfg_addr[CFG_ADDR_BITS-1 -: 2];
  assign cfg_item    = cfg_addr[CFG_ITEM_BITS-1:0];

  // ---------------------------------------------------------------
  // Bypass sample
  // ---------------------------------------------------------------

  // One register serves the four slices, which sample bypass at the same
  // edge. It gates tab_ren, so it takes no asynchronous reset.
  logic use_table;

  always_ff @(posedge clk_vec) begin
    use_table <= !cfg_bypass;
  end

  // ---------------------------------------------------------------
  // Channel slices
  // ---------------------------------------------------------------

  for (genvar k = 0; k < QUAD_CHANNELS; k++) begin : g_channel
    xtc_quad_channel u_channel (
      .clk_vec       (clk_vec),
      .rst_vec_n     (rst_vec_n),
      .scan_en       (scan_en),
      .cfg_write     (cfg_req && cfg_write && cfg_channel == 2'(k)),
      .cfg_item      (cfg_item),
      .cfg_wdata     (cfg_wdata),
      .cfg_read_data (cfg_read_data[k]),
      .use_table     (use_table),
      .vic_valid     (vic_valid[k]),
      .vic_pol       (vic_pol[k]),
      .vic_coarse    (vic_coarse[COARSE_BITS*k +: COARSE_BITS]),
      .vic_fine      (vic_fine[FINE_BITS*k +: FINE_BITS]),
      .agg_valid     (agg_valid[AGGRESSORS*k +: AGGRESSORS]),
      .agg_pol       (agg_pol[AGGRESSORS*k +: AGGRESSORS]),
      .agg_coarse    (agg_coarse[AGGRESSORS*COARSE_BITS*k +: AGGRESSORS*COARSE_BITS]),
      .tab_ren       (tab_ren[k]),
      .tab_addr      (tab_addr[INDEX_BITS*k +: INDEX_BITS]),
      .tab_rdata     (tab_rdata[CORRECTION_BITS*k +: CORRECTION_BITS]),
      .out_valid     (out_valid[2*k +: 2]),
      .out_pol       (out_pol[2*k +: 2]),
      .out_coarse    (out_coarse[2*COARSE_BITS*k +: 2*COARSE_BITS]),
      .out_fine      (out_fine[2*FINE_BITS*k +: 2*FINE_BITS])
    );
  end

  // ---------------------------------------------------------------
  // Configuration read data
  // ---------------------------------------------------------------

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      cfg_rdata <= '0;
    end else if (cfg_req && !cfg_write) begin
      cfg_rdata <= cfg_read_data[cfg_channel];
    end
  end

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------

  assign scan_out = scan_in;

endmodule
