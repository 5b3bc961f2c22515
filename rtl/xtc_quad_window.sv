// ---------------------------------------------------------------
// xtc_quad_window.sv   Victim register and sorted window sums
// ---------------------------------------------------------------

module xtc_quad_window
  import xtc_pkg::*;
(
  input  logic                                 clk_vec,
  input  logic                                 rst_vec_n,
  input  logic                                 vic_valid,
  input  logic                                 vic_pol,
  input  logic [COARSE_BITS-1:0]               vic_coarse,
  input  logic [FINE_BITS-1:0]                 vic_fine,
  input  logic [EDGES-1:0][WEIGHT_BITS-1:0]    window_edge,
  output logic                                 valid,
  output logic                                 pol,
  output logic [TIME_BITS-1:0]                 time_code,
  output logic [EDGES-1:0][WINDOW_BITS-1:0]    window_sum
);

  // ---------------------------------------------------------------
  // Window sums
  // ---------------------------------------------------------------

  // Coarse is unsigned and the edge signed, so the sum spans -32 to 62
  // and needs seven bits with a sign.
  logic [EDGES-1:0][WINDOW_BITS-1:0] window_raw;

  always_comb begin
    for (int k = 0; k < EDGES; k++) begin
      window_raw[k] = WINDOW_BITS'(vic_coarse) + WINDOW_BITS'(signed'(window_edge[k]));
    end
  end

  // ---------------------------------------------------------------
  // Edge rank
  // ---------------------------------------------------------------

  // The sums are stored in ascending order, so that the compares of each
  // aggressor form a thermometer code and select its weight without a bit
  // count. The count of edges reached does not depend on their order.
  // Equal edges are ranked by index, so every rank is taken once.
  logic [EDGES-1:0][EDGES-1:0]       ahead;
  logic [EDGES-1:0][BUCKET_BITS-1:0] rank;

  always_comb begin
    ahead = '0;
    for (int i = 0; i < EDGES; i++) begin
      for (int k = i + 1; k < EDGES; k++) begin
        ahead[i][k] = signed'(window_edge[i]) <= signed'(window_edge[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < EDGES; k++) begin
      rank[k] = '0;
      for (int i = 0; i < k; i++) begin
        rank[k] = rank[k] + BUCKET_BITS'(ahead[i][k]);
      end
      for (int i = k + 1; i < EDGES; i++) begin
        rank[k] = rank[k] + BUCKET_BITS'(!ahead[k][i]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Sorted sums
  // ---------------------------------------------------------------

  logic [EDGES-1:0][WINDOW_BITS-1:0] window_next;

  always_comb begin
    for (int r = 0; r < EDGES; r++) begin
      window_next[r] = '0;
      for (int k = 0; k < EDGES; k++) begin
        window_next[r] = window_next[r] | (window_raw[k] & {WINDOW_BITS{rank[k] == BUCKET_BITS'(r)}});
      end
    end
  end

  // ---------------------------------------------------------------
  // Stage n+2
  // ---------------------------------------------------------------

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      valid <= 1'b0;
    end else begin
      valid <= vic_valid;
    end
  end

  always_ff @(posedge clk_vec) begin
    pol        <= vic_pol;
    time_code  <= {vic_coarse, vic_fine};
    window_sum <= window_next;
  end

endmodule
