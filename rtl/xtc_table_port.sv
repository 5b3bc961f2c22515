// ---------------------------------------------------------------
// xtc_table_port.sv   Table macro ports and configuration access
// ---------------------------------------------------------------

module xtc_table_port
  import xtc_pkg::*;
(
  input  logic [CHANNELS-1:0]                          tab_ren,
  input  logic [CHANNELS*INDEX_BITS-1:0]               tab_addr,
  output logic [CHANNELS*CORRECTION_BITS-1:0]          tab_rdata,
  input  logic [CHANNELS/2-1:0]                        config_select,
  input  logic                                         config_write,
  input  logic [INDEX_BITS:0]                          config_addr,
  input  logic [CORRECTION_BITS-1:0]                   config_wdata,
  output logic [CHANNELS/2-1:0][CORRECTION_BITS-1:0]   config_rdata,
  output logic [CHANNELS/2-1:0]                        ram_sel0,
  output logic [CHANNELS/2-1:0]                        ram_write0,
  output logic [CHANNELS/2-1:0][INDEX_BITS:0]          ram_addr0,
  output logic [CORRECTION_BITS-1:0]                   ram_wdata0,
  input  logic [CHANNELS/2-1:0][CORRECTION_BITS-1:0]   ram_rdata0,
  output logic [CHANNELS/2-1:0]                        ram_sel1,
  output logic [CHANNELS/2-1:0][INDEX_BITS:0]          ram_addr1,
  input  logic [CHANNELS/2-1:0][CORRECTION_BITS-1:0]   ram_rdata1
);

  localparam int W = CORRECTION_BITS;

  // ---------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------

  // A configuration access reaches a macro only after bypass has been
  // set long enough for every partition read to finish. The two port 0
  // users never meet, so their selects are ORed.
  for (genvar m = 0; m < CHANNELS/2; m++) begin : g_macro
    localparam int EVEN = 2 * m;
    localparam int ODD  = 2 * m + 1;

    // even channel or configuration on port 0
    assign ram_sel0[m]   = config_select[m] || tab_ren[EVEN];
    assign ram_write0[m] = config_select[m] && config_write;
    assign ram_addr0[m]  = config_select[m] ? config_addr : {1'b0, tab_addr[EVEN*INDEX_BITS +: INDEX_BITS]};

    // odd channel on port 1
    assign ram_sel1[m]  = tab_ren[ODD];
    assign ram_addr1[m] = {1'b1, tab_addr[ODD*INDEX_BITS +: INDEX_BITS]};

    // read data
    assign tab_rdata[EVEN*W +: W] = ram_rdata0[m];
    assign tab_rdata[ODD*W +: W]  = ram_rdata1[m];
    assign config_rdata[m]        = ram_rdata0[m];
  end

  assign ram_wdata0 = config_wdata;

endmodule
