// ---------------------------------------------------------------
// xtc_pkg.sv   Sizes common to the partition and the top
// ---------------------------------------------------------------

package xtc_pkg;

  // ---------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------

  localparam int AGGRESSORS    = 8;
  localparam int CHANNELS      = 16;
  localparam int QUAD_CHANNELS = 4;

  // ---------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------

  localparam int COARSE_BITS     = 5;
  localparam int FINE_BITS       = 5;
  localparam int TIME_BITS       = COARSE_BITS + FINE_BITS;
  localparam int EDGES           = 7;
  localparam int BUCKETS         = 8;
  localparam int BUCKET_BITS     = 3;
  localparam int WEIGHT_BITS     = 6;
  localparam int DESKEW_BITS     = 9;
  localparam int WINDOW_BITS     = COARSE_BITS + 2;
  localparam int SUM_BITS        = 10;
  localparam int CORRECTION_BITS = 8;
  localparam int INDEX_BITS      = CORRECTION_BITS + 1;

  // ---------------------------------------------------------------
  // Carry-save pair of the aggressor sum
  // ---------------------------------------------------------------

  // Width of the final sum row or carry row of the three-to-two tree. A
  // sum row is as wide as its widest input and a carry row one bit wider
  // than the second widest. Bits above these are always 0 and get no
  // register.
  function automatic int pair_row_bits(logic carry);
    int width [AGGRESSORS];
    int rows;
    int groups;
    int first;
    int second;
    int third;
    int low;
    int middle;
    int high;
    for (int j = 0; j < AGGRESSORS; j++) begin
      width[j] = WEIGHT_BITS;
    end
    rows = AGGRESSORS;
    while (rows > 2) begin
      groups = rows / 3;
      for (int g = 0; g < groups; g++) begin
        first  = width[3 * g];
        second = width[3 * g + 1];
        third  = width[3 * g + 2];
        high   = first > second ? first : second;
        low    = first > second ? second : first;
        middle = third > high ? high : third > low ? third : low;
        high   = third > high ? third : high;
        width[2 * g]     = high;
        width[2 * g + 1] = middle + 1;
      end
      for (int r = 0; r < rows % 3; r++) begin
        width[2 * groups + r] = width[3 * groups + r];
      end
      rows = rows / 3 * 2 + rows % 3;
    end
    return carry ? width[1] : width[0];
  endfunction

  localparam int SUM_ROW_BITS   = pair_row_bits(1'b0);
  localparam int CARRY_ROW_BITS = pair_row_bits(1'b1);

  // ---------------------------------------------------------------
  // Partition configuration port
  // ---------------------------------------------------------------

  localparam int CFG_ITEM_BITS = 7;
  localparam int CFG_ADDR_BITS = CFG_ITEM_BITS + 2;
  localparam int CFG_DATA_BITS = DESKEW_BITS;
  localparam int CFG_EDGE_BASE = 64;
  localparam int CFG_DESKEW    = CFG_EDGE_BASE + EDGES;

endpackage
