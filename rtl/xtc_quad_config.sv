// ---------------------------------------------------------------
// xtc_quad_config.sv   Weight, edge and deskew registers of one channel
// ---------------------------------------------------------------

module xtc_quad_config
  import xtc_pkg::*;
(
  input  logic                                           clk_vec,
  input  logic                                           rst_vec_n,
  input  logic                                           scan_en,
  input  logic                                           write,
  input  logic [CFG_ITEM_BITS-1:0]                       item,
  input  logic [CFG_DATA_BITS-1:0]                       wdata,
  output logic [CFG_DATA_BITS-1:0]                       read_data,
  output logic [AGGRESSORS-1:0][BUCKETS-1:0][WEIGHT_BITS-1:0] weight,
  output logic [EDGES-1:0][WEIGHT_BITS-1:0]              window_edge,
  output logic [DESKEW_BITS-1:0]                         deskew
);

  // ---------------------------------------------------------------
  // Weights, one gated word each
  // ---------------------------------------------------------------

  for (genvar j = 0; j < AGGRESSORS; j++) begin : g_slot
    for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
      logic                   word_clk;
      logic [WEIGHT_BITS-1:0] word;

      xtc_clock_gate u_gate (
        .clk         (clk_vec),
        .enable      (write && item == CFG_ITEM_BITS'(j * BUCKETS + b)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_vec_n) begin
        if (!rst_vec_n) begin
          word <= '0;
        end else begin
          word <= wdata[WEIGHT_BITS-1:0];
        end
      end

      assign weight[j][b] = word;
    end
  end

  // ---------------------------------------------------------------
  // Window edges
  // ---------------------------------------------------------------

  for (genvar k = 0; k < EDGES; k++) begin : g_edge
    logic                   word_clk;
    logic [WEIGHT_BITS-1:0] word;

    xtc_clock_gate u_gate (
      .clk         (clk_vec),
      .enable      (write && item == CFG_ITEM_BITS'(CFG_EDGE_BASE + k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_vec_n) begin
      if (!rst_vec_n) begin
        word <= '0;
      end else begin
        word <= wdata[WEIGHT_BITS-1:0];
      end
    end

    assign window_edge[k] = word;
  end

  // ---------------------------------------------------------------
  // Deskew
  // ---------------------------------------------------------------

  logic deskew_clk;

  xtc_clock_gate u_deskew_gate (
    .clk         (clk_vec),
    .enable      (write && item == CFG_ITEM_BITS'(CFG_DESKEW)),
    .test_enable (scan_en),
    .gated_clk   (deskew_clk)
  );

  always_ff @(posedge deskew_clk or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      deskew <= '0;
    end else begin
      deskew <= wdata;
    end
  end

  // ---------------------------------------------------------------
  // Read selection
  // ---------------------------------------------------------------

  // Items of slots at or above AGGRESSORS and items past DESKEW read 0.
  always_comb begin
    read_data = '0;
    for (int j = 0; j < AGGRESSORS; j++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        if (item == CFG_ITEM_BITS'(j * BUCKETS + b)) begin
          read_data = CFG_DATA_BITS'(weight[j][b]);
        end
      end
    end
    for (int k = 0; k < EDGES; k++) begin
      if (item == CFG_ITEM_BITS'(CFG_EDGE_BASE + k)) begin
        read_data = CFG_DATA_BITS'(window_edge[k]);
      end
    end
    if (item == CFG_ITEM_BITS'(CFG_DESKEW)) begin
      read_data = deskew;
    end
  end

endmodule
