// ---------------------------------------------------------------
// xtc_config_engine.sv   Vector-side register access and table port
// ---------------------------------------------------------------

module xtc_config_engine
  import xtc_pkg::*;
(
  input  logic                                                 clk_vec,
  input  logic                                                 rst_vec_n,

  input  logic                                                 req,
  output logic                                                 ack,
  input  logic                                                 request_table,
  input  logic                                                 request_crossbar,
  input  logic                                                 request_partition,
  input  logic                                                 request_write,
  input  logic [3:0]                                           request_channel,
  input  logic [INDEX_BITS-1:0]                                request_index,
  input  logic [CFG_DATA_BITS-1:0]                             request_wdata,
  output logic                                                 response_error,
  output logic [CFG_DATA_BITS-1:0]                             response_rdata,

  output logic                                                 select_write,
  output logic [3:0]                                           select_channel,
  output logic [2:0]                                           select_slot,
  output logic [4:0]                                           select_wdata,
  input  logic [4:0]                                           select_rdata,

  output logic [CHANNELS/QUAD_CHANNELS-1:0]                    cfg_req,
  output logic                                                 cfg_write,
  output logic [CFG_ADDR_BITS-1:0]                             cfg_addr,
  output logic [CFG_DATA_BITS-1:0]                             cfg_wdata,
  input  logic [CHANNELS/QUAD_CHANNELS-1:0][CFG_DATA_BITS-1:0] cfg_rdata,
  output logic                                                 cfg_bypass,

  output logic [CHANNELS/2-1:0]                                table_select,
  output logic                                                 table_write,
  output logic [INDEX_BITS:0]                                  table_addr,
  output logic [CORRECTION_BITS-1:0]                           table_wdata,
  input  logic [CHANNELS/2-1:0][CORRECTION_BITS-1:0]           table_rdata
);

  localparam int QUADS  = CHANNELS / QUAD_CHANNELS;
  localparam int MACROS = CHANNELS / 2;

  logic req_seen;
  logic dispatch;
  logic access;
  logic fetch;
  logic idle;
  logic start;

  logic                     op_table;
  logic                     op_crossbar;
  logic                     op_partition;
  logic                     op_control;
  logic                     op_write;
  logic [3:0]               op_channel;
  logic [INDEX_BITS-1:0]    op_index;
  logic [CFG_DATA_BITS-1:0] op_wdata;

  logic bypass;

  // ---------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------

  xtc_sync u_req_sync (
    .clk   (clk_vec),
    .rst_n (rst_vec_n),
    .d     (req),
    .q     (req_seen)
  );

  // ---------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------

  // dispatch drives the strobes, access is the cycle in which a partition
  // or macro samples them, and fetch waits for the macro read data,
  // which comes after the falling edge.
  assign idle  = !(dispatch || access || fetch || ack);
  assign start = idle && req_seen;

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      dispatch  <= 1'b0;
      access <= 1'b0;
      fetch  <= 1'b0;
      ack    <= 1'b0;
    end else begin
      dispatch  <= start;
      access <= dispatch;
      fetch  <= access;
      ack    <= fetch || (ack && req_seen);
    end
  end

  // ---------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------

  // The request fields come from the fabric domain and are stable
  // while req is high. They are taken once, here, and drive the
  // partitions and macros from the vector domain.
  always_ff @(posedge clk_vec) begin
    if (start) begin
      op_table     <= request_table;
      op_crossbar  <= request_crossbar;
      op_partition <= request_partition;
      op_write     <= request_write;
      op_channel   <= request_channel;
      op_index     <= request_index;
      op_wdata     <= request_wdata;
    end
  end

  assign op_control = !(op_table || op_crossbar || op_partition);

  // ---------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      bypass <= 1'b1;
    end else if (dispatch && op_control && op_write) begin
      bypass <= op_wdata[0];
    end
  end

  assign cfg_bypass = bypass;

  // ---------------------------------------------------------------
  // Crossbar selects
  // ---------------------------------------------------------------

  assign select_write   = dispatch && op_crossbar && op_write;
  assign select_channel = op_channel;
  assign select_slot    = op_index[2:0];
  assign select_wdata   = op_wdata[4:0];

  // ---------------------------------------------------------------
  // Partition configuration port
  // ---------------------------------------------------------------

  // The strobes need no reset of their own. They follow dispatch, which
  // is reset, so they are clear from the first clock edge of a reset.
  always_ff @(posedge clk_vec) begin
    for (int q = 0; q < QUADS; q++) begin
      cfg_req[q] <= dispatch && op_partition && op_channel[3:2] == 2'(q);
    end
  end

  assign cfg_write = op_write;
  assign cfg_addr  = {op_channel[1:0], op_index[CFG_ITEM_BITS-1:0]};
  assign cfg_wdata = op_wdata;

  // ---------------------------------------------------------------
  // Table port 0
  // ---------------------------------------------------------------

  // Tables are reached only while bypass is set. The engine reads
  // bypass at least nine clk_vec cycles after its own last write to
  // it (acknowledge, both synchronizers and the next dispatch), and a
  // reset sets it for at least four cycles. A set bypass seen here has
  // therefore been set for the four cycles that the last partition
  // read needs to leave port 0, and no counter is kept for it.
  always_ff @(posedge clk_vec) begin
    for (int m = 0; m < MACROS; m++) begin
      table_select[m] <= dispatch && op_table && bypass && op_channel[3:1] == 3'(m);
    end
  end

  assign table_write = op_write;
  assign table_addr  = {op_channel[0], op_index};
  assign table_wdata = op_wdata[CORRECTION_BITS-1:0];

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------

  always_ff @(posedge clk_vec) begin
    if (dispatch) begin
      response_error <= op_table && !bypass;
    end
  end

  always_ff @(posedge clk_vec) begin
    if (fetch) begin
      if (op_table) begin
        response_rdata <= CFG_DATA_BITS'(table_rdata[op_channel[3:1]]);
      end else if (op_partition) begin
        response_rdata <= cfg_rdata[op_channel[3:2]];
      end else if (op_crossbar) begin
        response_rdata <= CFG_DATA_BITS'(select_rdata);
      end else begin
        // CTRL.BYPASS and STATUS.TABLES_READY read alike, see above
        response_rdata <= CFG_DATA_BITS'(bypass);
      end
    end
  end

endmodule
