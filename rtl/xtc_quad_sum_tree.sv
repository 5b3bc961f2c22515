// ---------------------------------------------------------------
// xtc_quad_sum_tree.sv   Carry-save sum of the aggressor terms
// ---------------------------------------------------------------

module xtc_quad_sum_tree
  import xtc_pkg::*;
(
  input  logic [AGGRESSORS-1:0][WEIGHT_BITS-1:0] term,
  input  logic [AGGRESSORS-1:0]                  carry_in,
  output logic [SUM_ROW_BITS-1:0]                sum_row,
  output logic [CARRY_ROW_BITS-1:0]              carry_row,
  output logic [1:0]                             carry_spare
);

  // ---------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------

  function automatic int rows_at(int level);
    int rows;
    rows = AGGRESSORS;
    for (int l = 0; l < level; l++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int carries_before(int level);
    int carries;
    carries = 0;
    for (int l = 0; l < level; l++) begin
      carries += rows_at(l) / 3;
    end
    return carries;
  endfunction

  localparam int LEVELS = level_count();

  // ---------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------

  // Each three-to-two adder takes one carry input in the free lowest bit
  // of its carry row. The tree has AGGRESSORS - 2 adders, so the last two
  // carry inputs leave beside the pair.
  logic [SUM_BITS-1:0] row [LEVELS+1][AGGRESSORS] /* verilator split_var */;

  for (genvar j = 0; j < AGGRESSORS; j++) begin : g_term
    assign row[0][j] = SUM_BITS'(term[j]);
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS   = rows_at(l);
    localparam int GROUPS = ROWS / 3;
    localparam int FIRST  = carries_before(l);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      xtc_quad_csa u_csa (
        .a        (row[l][3 * g]),
        .b        (row[l][3 * g + 1]),
        .c        (row[l][3 * g + 2]),
        .carry_in (carry_in[FIRST + g]),
        .sum      (row[l + 1][2 * g]),
        .carry    (row[l + 1][2 * g + 1])
      );
    end

    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
      assign row[l + 1][2 * GROUPS + r] = row[l][3 * GROUPS + r];
    end
  end

  assign sum_row     = row[LEVELS][0][SUM_ROW_BITS-1:0];
  assign carry_row   = row[LEVELS][1][CARRY_ROW_BITS-1:0];
  assign carry_spare = carry_in[AGGRESSORS-1 -: 2];

endmodule
