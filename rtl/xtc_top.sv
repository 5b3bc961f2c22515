// ---------------------------------------------------------------
// xtc_top.sv   Edge crosstalk compensator, top level
// ---------------------------------------------------------------

module xtc_top
  import xtc_pkg::*;
(
  input  logic         clk_vec,
  input  logic         rst_vec_n,

  input  logic [15:0]  seq_valid,
  input  logic [15:0]  seq_pol,
  input  logic [79:0]  seq_coarse,
  input  logic [79:0]  seq_fine,

  output logic [31:0]  vnr_valid,
  output logic [31:0]  vnr_pol,
  output logic [159:0] vnr_coarse,
  output logic [159:0] vnr_fine,

  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int QUADS    = CHANNELS / QUAD_CHANNELS;
  localparam int MACROS   = CHANNELS / 2;
  localparam int QUAD_AGG = QUAD_CHANNELS * AGGRESSORS;

  // ---------------------------------------------------------------
  // Signals by quad and macro
  // ---------------------------------------------------------------

  logic [QUADS-1:0][QUAD_CHANNELS-1:0]                      event_valid;
  logic [QUADS-1:0][QUAD_CHANNELS-1:0]                      event_pol;
  logic [QUADS-1:0][QUAD_CHANNELS*COARSE_BITS-1:0]          event_coarse;
  logic [QUADS-1:0][QUAD_CHANNELS*FINE_BITS-1:0]            event_fine;

  logic [QUADS-1:0][QUAD_AGG-1:0]                           agg_valid;
  logic [QUADS-1:0][QUAD_AGG-1:0]                           agg_pol;
  logic [QUADS-1:0][QUAD_AGG*COARSE_BITS-1:0]               agg_coarse;

  logic [QUADS-1:0][QUAD_CHANNELS-1:0]                      tab_ren;
  logic [QUADS-1:0][QUAD_CHANNELS*INDEX_BITS-1:0]           tab_addr;
  logic [QUADS-1:0][QUAD_CHANNELS*CORRECTION_BITS-1:0]      tab_rdata;

  logic [QUADS-1:0]                                         cfg_req;
  logic                                                     cfg_write;
  logic [CFG_ADDR_BITS-1:0]                                 cfg_addr;
  logic [CFG_DATA_BITS-1:0]                                 cfg_wdata;
  logic [QUADS-1:0][CFG_DATA_BITS-1:0]                      cfg_rdata;
  logic                                                     cfg_bypass;

  logic [QUADS-1:0][2*QUAD_CHANNELS-1:0]                    out_valid;
  logic [QUADS-1:0][2*QUAD_CHANNELS-1:0]                    out_pol;
  logic [QUADS-1:0][2*QUAD_CHANNELS*COARSE_BITS-1:0]        out_coarse;
  logic [QUADS-1:0][2*QUAD_CHANNELS*FINE_BITS-1:0]          out_fine;

  logic [MACROS-1:0]                                        ram_sel0;
  logic [MACROS-1:0]                                        ram_write0;
  logic [MACROS-1:0][INDEX_BITS:0]                          ram_addr0;
  logic [CORRECTION_BITS-1:0]                               ram_wdata0;
  logic [MACROS-1:0][CORRECTION_BITS-1:0]                   ram_rdata0;
  logic [MACROS-1:0]                                        ram_sel1;
  logic [MACROS-1:0][INDEX_BITS:0]                          ram_addr1;
  logic [MACROS-1:0][CORRECTION_BITS-1:0]                   ram_rdata1;

  logic [MACROS-1:0]                                        table_select;
  logic                                                     table_write;
  logic [INDEX_BITS:0]                                      table_addr;
  logic [CORRECTION_BITS-1:0]                               table_wdata;
  logic [MACROS-1:0][CORRECTION_BITS-1:0]                   table_rdata;

  logic                                                     select_write;
  logic [3:0]                                               select_channel;
  logic [2:0]                                               select_slot;
  logic [4:0]                                               select_wdata;
  logic [4:0]                                               select_rdata;

  logic                                                     req;
  logic                                                     ack;
  logic                                                     request_table;
  logic                                                     request_crossbar;
  logic                                                     request_partition;
  logic                                                     request_write;
  logic [3:0]                                               request_channel;
  logic [INDEX_BITS-1:0]                                    request_index;
  logic [CFG_DATA_BITS-1:0]                                 request_wdata;
  logic                                                     response_error;
  logic [CFG_DATA_BITS-1:0]                                 response_rdata;

  // ---------------------------------------------------------------
  // Input register and crossbar
  // ---------------------------------------------------------------

  xtc_input_reg u_input_reg (
    .clk_vec      (clk_vec),
    .rst_vec_n    (rst_vec_n),
    .seq_valid    (seq_valid),
    .seq_pol      (seq_pol),
    .seq_coarse   (seq_coarse),
    .seq_fine     (seq_fine),
    .event_valid  (event_valid),
    .event_pol    (event_pol),
    .event_coarse (event_coarse),
    .event_fine   (event_fine)
  );

  xtc_crossbar u_crossbar (
    .clk_vec        (clk_vec),
    .rst_vec_n      (rst_vec_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid),
    .event_pol      (event_pol),
    .event_coarse   (event_coarse),
    .select_write   (select_write),
    .select_channel (select_channel),
    .select_slot    (select_slot),
    .select_wdata   (select_wdata),
    .select_rdata   (select_rdata),
    .agg_valid      (agg_valid),
    .agg_pol        (agg_pol),
    .agg_coarse     (agg_coarse)
  );

  // ---------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------

  xtc_quad u_quad0 (
    .clk_vec    (clk_vec),
    .rst_vec_n  (rst_vec_n),
    .vic_valid  (event_valid[0]),
    .vic_pol    (event_pol[0]),
    .vic_coarse (event_coarse[0]),
    .vic_fine   (event_fine[0]),
    .agg_valid  (agg_valid[0]),
    .agg_pol    (agg_pol[0]),
    .agg_coarse (agg_coarse[0]),
    .tab_ren    (tab_ren[0]),
    .tab_addr   (tab_addr[0]),
    .tab_rdata  (tab_rdata[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_bypass (cfg_bypass),
    .out_valid  (out_valid[0]),
    .out_pol    (out_pol[0]),
    .out_coarse (out_coarse[0]),
    .out_fine   (out_fine[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:0]),
    .scan_out   (scan_out[2:0])
  );

  xtc_quad u_quad1 (
    .clk_vec    (clk_vec),
    .rst_vec_n  (rst_vec_n),
    .vic_valid  (event_valid[1]),
    .vic_pol    (event_pol[1]),
    .vic_coarse (event_coarse[1]),
    .vic_fine   (event_fine[1]),
    .agg_valid  (agg_valid[1]),
    .agg_pol    (agg_pol[1]),
    .agg_coarse (agg_coarse[1]),
    .tab_ren    (tab_ren[1]),
    .tab_addr   (tab_addr[1]),
    .tab_rdata  (tab_rdata[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_bypass (cfg_bypass),
    .out_valid  (out_valid[1]),
    .out_pol    (out_pol[1]),
    .out_coarse (out_coarse[1]),
    .out_fine   (out_fine[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:3]),
    .scan_out   (scan_out[5:3])
  );

  xtc_quad u_quad2 (
    .clk_vec    (clk_vec),
    .rst_vec_n  (rst_vec_n),
    .vic_valid  (event_valid[2]),
    .vic_pol    (event_pol[2]),
    .vic_coarse (event_coarse[2]),
    .vic_fine   (event_fine[2]),
    .agg_valid  (agg_valid[2]),
    .agg_pol    (agg_pol[2]),
    .agg_coarse (agg_coarse[2]),
    .tab_ren    (tab_ren[2]),
    .tab_addr   (tab_addr[2]),
    .tab_rdata  (tab_rdata[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_bypass (cfg_bypass),
    .out_valid  (out_valid[2]),
    .out_pol    (out_pol[2]),
    .out_coarse (out_coarse[2]),
    .out_fine   (out_fine[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:6]),
    .scan_out   (scan_out[8:6])
  );

  xtc_quad u_quad3 (
    .clk_vec    (clk_vec),
    .rst_vec_n  (rst_vec_n),
    .vic_valid  (event_valid[3]),
    .vic_pol    (event_pol[3]),
    .vic_coarse (event_coarse[3]),
    .vic_fine   (event_fine[3]),
    .agg_valid  (agg_valid[3]),
    .agg_pol    (agg_pol[3]),
    .agg_coarse (agg_coarse[3]),
    .tab_ren    (tab_ren[3]),
    .tab_addr   (tab_addr[3]),
    .tab_rdata  (tab_rdata[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_bypass (cfg_bypass),
    .out_valid  (out_valid[3]),
    .out_pol    (out_pol[3]),
    .out_coarse (out_coarse[3]),
    .out_fine   (out_fine[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:9]),
    .scan_out   (scan_out[11:9])
  );

  // ---------------------------------------------------------------
  // Correction tables
  // ---------------------------------------------------------------

  xtc_table_port u_table_port (
    .tab_ren       (tab_ren),
    .tab_addr      (tab_addr),
    .tab_rdata     (tab_rdata),
    .config_select (table_select),
    .config_write  (table_write),
    .config_addr   (table_addr),
    .config_wdata  (table_wdata),
    .config_rdata  (table_rdata),
    .ram_sel0      (ram_sel0),
    .ram_write0    (ram_write0),
    .ram_addr0     (ram_addr0),
    .ram_wdata0    (ram_wdata0),
    .ram_rdata0    (ram_rdata0),
    .ram_sel1      (ram_sel1),
    .ram_addr1     (ram_addr1),
    .ram_rdata1    (ram_rdata1)
  );

  xtc_table_ram u_table0 (
    .clk       (clk_vec),
    .test_mode (test_mode),
    .sel0      (ram_sel0[0]),
    .write0    (ram_write0[0]),
    .addr0     (ram_addr0[0]),
    .wdata0    (ram_wdata0),
    .rdata0    (ram_rdata0[0]),
    .sel1      (ram_sel1[0]),
    .addr1     (ram_addr1[0]),
    .rdata1    (ram_rdata1[0])
  );

  xtc_table_ram u_table1 (
    .clk       (clk_vec),
    .test_mode (test_mode),
    .sel0      (ram_sel0[1]),
    .write0    (ram_write0[1]),
    .addr0     (ram_addr0[1]),
    .wdata0    (ram_wdata0),
    .rdata0    (ram_rdata0[1]),
    .sel1      (ram_sel1[1]),
    .addr1     (ram_addr1[1]),
    .rdata1    (ram_rdata1[1])
  );

  xtc_table_ram u_table2 (
    .clk       (clk_vec),
    .test_mode (test_mode),
    .sel0      (ram_sel0[2]),
    .write0    (ram_write0[2]),
    .addr0     (ram_addr0[2]),
    .wdata0    (ram_wdata0),
    .rdata0    (ram_rdata0[2]),
    .sel1      (ram_sel1[2]),
    .addr1     (ram_addr1[2]),
    .rdata1    (ram_rdata1[2])
  );

  xtc_table_ram u_table3 (
    .clk       (clk_vec),
    .test_mode (test_mode),
    .sel0      (ram_sel0[3]),
    .write0    (ram_write0[3]),
    .addr0     (ram_addr0[3]),
    .wdata0    (ram_wdata0),
    .rdata0    (ram_rdata0[3]),
    .sel1      (ram_sel1[3]),
    .addr1     (ram_addr1[3]),
    .rdata1    (ram_rdata1[3])
  );

  xtc_table_ram u_table4 (
    .clk       (clk_vec),
    .test_mode (test_mode),
    .sel0      (ram_sel0[4]),
    .write0    (ram_write0[4]),
    .addr0     (ram_addr0[4]),
    .wdata0    (ram_wdata0),
    .rdata0    (ram_rdata0[4]),
    .sel1      (ram_sel1[4]),
    .addr1     (ram_addr1[4]),
    .rdata1    (ram_rdata1[4])
  );

  xtc_table_ram u_table5 (
    .clk       (clk_vec),
    .test_mode (test_mode),
    .sel0      (ram_sel0[5]),
    .write0    (ram_write0[5]),
    .addr0     (ram_addr0[5]),
    .wdata0    (ram_wdata0),
    .rdata0    (ram_rdata0[5]),
    .sel1      (ram_sel1[5]),
    .addr1     (ram_addr1[5]),
    .rdata1    (ram_rdata1[5])
  );

  xtc_table_ram u_table6 (
    .clk       (clk_vec),
    .test_mode (test_mode),
    .sel0      (ram_sel0[6]),
    .write0    (ram_write0[6]),
    .addr0     (ram_addr0[6]),
    .wdata0    (ram_wdata0),
    .rdata0    (ram_rdata0[6]),
    .sel1      (ram_sel1[6]),
    .addr1     (ram_addr1[6]),
    .rdata1    (ram_rdata1[6])
  );

  xtc_table_ram u_table7 (
    .clk       (clk_vec),
    .test_mode (test_mode),
    .sel0      (ram_sel0[7]),
    .write0    (ram_write0[7]),
    .addr0     (ram_addr0[7]),
    .wdata0    (ram_wdata0),
    .rdata0    (ram_rdata0[7]),
    .sel1      (ram_sel1[7]),
    .addr1     (ram_addr1[7]),
    .rdata1    (ram_rdata1[7])
  );

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------

  xtc_output_reg u_output_reg (
    .clk_vec    (clk_vec),
    .out_valid  (out_valid),
    .out_pol    (out_pol),
    .out_coarse (out_coarse),
    .out_fine   (out_fine),
    .vnr_valid  (vnr_valid),
    .vnr_pol    (vnr_pol),
    .vnr_coarse (vnr_coarse),
    .vnr_fine   (vnr_fine)
  );

  // ---------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------

  // HTRANS NONSEQ and SEQ are handled alike, and HBURST and HPROT are
  // ignored, because every beat is a single transfer.
  xtc_ahb_slave u_ahb_slave (
    .clk_fab           (clk_fab),
    .rst_fab_n         (rst_fab_n),
    .rst_vec_n         (rst_vec_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .req               (req),
    .ack               (ack),
    .request_table     (request_table),
    .request_crossbar  (request_crossbar),
    .request_partition (request_partition),
    .request_write     (request_write),
    .request_channel   (request_channel),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .response_error    (response_error),
    .response_rdata    (response_rdata)
  );

  xtc_config_engine u_config_engine (
    .clk_vec           (clk_vec),
    .rst_vec_n         (rst_vec_n),
    .req               (req),
    .ack               (ack),
    .request_table     (request_table),
    .request_crossbar  (request_crossbar),
    .request_partition (request_partition),
    .request_write     (request_write),
    .request_channel   (request_channel),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .select_write      (select_write),
    .select_channel    (select_channel),
    .select_slot       (select_slot),
    .select_wdata      (select_wdata),
    .select_rdata      (select_rdata),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_bypass        (cfg_bypass),
    .table_select      (table_select),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata)
  );

  // ---------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------

  // Three vector chains and the fabric chain are stitched in layout.
  assign scan_out[15:12] = scan_in[15:12];

endmodule
