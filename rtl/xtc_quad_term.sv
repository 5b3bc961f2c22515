// ---------------------------------------------------------------
// xtc_quad_term.sv   Bucket and signed weight of one aggressor
// ---------------------------------------------------------------

module xtc_quad_term
  import xtc_pkg::*;
(
  input  logic                                 agg_valid,
  input  logic                                 agg_pol,
  input  logic [COARSE_BITS-1:0]               agg_coarse,
  input  logic                                 victim_pol,
  input  logic [EDGES-1:0][WINDOW_BITS-1:0]    window_sum,
  input  logic [BUCKETS-1:0][WEIGHT_BITS-1:0]  weight,
  output logic [WEIGHT_BITS-1:0]               term,
  output logic                                 carry
);

  // ---------------------------------------------------------------
  // Window compare
  // ---------------------------------------------------------------

  logic [EDGES-1:0] reached;

  always_comb begin
    for (int k = 0; k < EDGES; k++) begin
      reached[k] = signed'(WINDOW_BITS'(agg_coarse)) >= signed'(window_sum[k]);
    end
  end

  // ---------------------------------------------------------------
  // Bucket
  // ---------------------------------------------------------------

  // The window sums arrive in ascending order, so the edges reached are
  // always the lowest ones and the bucket number is their count.
  logic [EDGES+1:0]   step;
  logic [BUCKETS-1:0] bucket;

  assign step   = {1'b0, reached, 1'b1};
  assign bucket = step[BUCKETS-1:0] & ~step[BUCKETS:1];

  // ---------------------------------------------------------------
  // Weight select and negation
  // ---------------------------------------------------------------

  // The term leaves in offset form (sign bit inverted, value plus 32) so
  // that the sum tree needs no sign extension. The +1 of a negation
  // leaves as carry and enters the tree as a carry input.
  logic                   negate;
  logic [WEIGHT_BITS-1:0] selected;
  logic [WEIGHT_BITS-1:0] signed_term;

  always_comb begin
    selected = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      selected = selected | (weight[b] & {WEIGHT_BITS{bucket[b]}});
    end
  end

  assign negate      = agg_pol ^ victim_pol;
  assign signed_term = agg_valid ? selected ^ {WEIGHT_BITS{negate}} : '0;
  assign term        = signed_term ^ {1'b1, {(WEIGHT_BITS - 1){1'b0}}};
  assign carry       = agg_valid & negate;

endmodule
