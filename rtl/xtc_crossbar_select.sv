// ---------------------------------------------------------------
// xtc_crossbar_select.sv   Crossbar select registers and read-back
// ---------------------------------------------------------------

module xtc_crossbar_select
  import xtc_pkg::*;
(
  input  logic                                        clk_vec,
  input  logic                                        rst_vec_n,
  input  logic                                        scan_en,
  input  logic                                        write,
  input  logic [3:0]                                  channel,
  input  logic [2:0]                                  slot,
  input  logic [4:0]                                  wdata,
  output logic [4:0]                                  rdata,
  output logic [CHANNELS-1:0][AGGRESSORS-1:0][3:0]    source,
  output logic [CHANNELS-1:0][AGGRESSORS-1:0]         enable
);

  // ---------------------------------------------------------------
  // Select words, one gated word each
  // ---------------------------------------------------------------

  for (genvar v = 0; v < CHANNELS; v++) begin : g_victim
    for (genvar j = 0; j < AGGRESSORS; j++) begin : g_slot
      logic       word_clk;
      logic [4:0] word;

      xtc_clock_gate u_gate (
        .clk         (clk_vec),
        .enable      (write && channel == 4'(v) && slot == 3'(j)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_vec_n) begin
        if (!rst_vec_n) begin
          word <= '0;
        end else begin
          word <= wdata;
        end
      end

      assign enable[v][j] = word[4];
      assign source[v][j] = word[3:0];
    end
  end

  // ---------------------------------------------------------------
  // Read-back
  // ---------------------------------------------------------------

  assign rdata = {enable[channel][slot], source[channel][slot]};

endmodule
