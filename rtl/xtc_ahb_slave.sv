// ---------------------------------------------------------------
// xtc_ahb_slave.sv   AHB-Lite slave and fabric side of the crossing
// ---------------------------------------------------------------

module xtc_ahb_slave
  import xtc_pkg::*;
(
  input  logic                     clk_fab,
  input  logic                     rst_fab_n,
  input  logic                     rst_vec_n,

  input  logic                     ahb_hsel,
  input  logic [15:0]              ahb_haddr,
  input  logic                     ahb_htrans_active,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  output logic                     req,
  input  logic                     ack,
  output logic                     request_table,
  output logic                     request_crossbar,
  output logic                     request_partition,
  output logic                     request_write,
  output logic [3:0]               request_channel,
  output logic [INDEX_BITS-1:0]    request_index,
  output logic [CFG_DATA_BITS-1:0] request_wdata,
  input  logic                     response_error,
  input  logic [CFG_DATA_BITS-1:0] response_rdata
);

  localparam logic [7:0] SLOT_PRESENT = 8'((1 << AGGRESSORS) - 1);
  localparam logic [7:0] EDGE_PRESENT = 8'((1 << EDGES) - 1);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    OKAY,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;

  logic       vec_ready;
  logic       ack_seen;
  logic [1:0] lane;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------

  // vec_ready drops as soon as rst_vec_n is asserted and rises two
  // clk_fab edges after it is released.
  xtc_sync u_vec_ready_sync (
    .clk   (clk_fab),
    .rst_n (rst_vec_n),
    .d     (1'b1),
    .q     (vec_ready)
  );

  // ack_seen starts at 0 after a fabric reset. rst_fab_n must last until
  // the vector side has dropped a pending acknowledge, or the next
  // transfer would take that acknowledge as its own.
  xtc_sync u_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  logic address_phase;
  logic table_region;
  logic control_region;
  logic crossbar_region;
  logic edge_region;
  logic deskew_region;
  logic weight_region;
  logic control_hit;
  logic crossbar_hit;
  logic edge_hit;
  logic deskew_hit;
  logic weight_hit;
  logic config_hit;
  logic word_access;
  logic accepted;

  assign address_phase = ahb_hsel && ahb_htrans_active && ahb_hready;

  assign table_region    = ahb_haddr[15:13] == 3'b000;
  assign control_region  = ahb_haddr[15:10] == 6'b001000;
  assign crossbar_region = ahb_haddr[15:10] == 6'b001001;
  assign edge_region     = ahb_haddr[15:10] == 6'b001010;
  assign deskew_region   = ahb_haddr[15:10] == 6'b001011;
  assign weight_region   = ahb_haddr[15:12] == 4'b0011;

  assign control_hit  = control_region && ahb_haddr[9:3] == '0 && !(ahb_haddr[2] && ahb_hwrite);
  assign crossbar_hit = crossbar_region && !ahb_haddr[9] && SLOT_PRESENT[ahb_haddr[4:2]];
  assign edge_hit     = edge_region && !ahb_haddr[9] && EDGE_PRESENT[ahb_haddr[4:2]];
  assign deskew_hit   = deskew_region && ahb_haddr[9:6] == '0;
  assign weight_hit   = weight_region && SLOT_PRESENT[ahb_haddr[7:5]];

  assign config_hit  = control_hit || crossbar_hit || edge_hit || deskew_hit || weight_hit;
  assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign accepted    = table_region ? ahb_hsize == 3'b000 : word_access && config_hit;

  // ---------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------

  // An address phase is sampled only while req is low, so the vector
  // side never sees these fields change, and they have no reset. They
  // also hold during rst_fab_n, because the vector side may still be
  // taking the fields of a request that the reset cut short.
  always_ff @(posedge clk_fab) begin
    if (address_phase && rst_fab_n) begin
      request_table     <= table_region;
      request_crossbar  <= crossbar_region;
      request_partition <= edge_region || deskew_region || weight_region;
      request_write     <= ahb_hwrite;
      lane              <= ahb_haddr[1:0];
      if (table_region) begin
        request_channel <= ahb_haddr[12:9];
        request_index   <= ahb_haddr[8:0];
      end else if (weight_region) begin
        request_channel <= ahb_haddr[11:8];
        request_index   <= INDEX_BITS'(ahb_haddr[7:2]);
      end else if (deskew_region) begin
        request_channel <= ahb_haddr[5:2];
        request_index   <= INDEX_BITS'(CFG_DESKEW);
      end else if (edge_region) begin
        request_channel <= ahb_haddr[8:5];
        request_index   <= INDEX_BITS'(CFG_EDGE_BASE) + INDEX_BITS'(ahb_haddr[4:2]);
      end else begin
        request_channel <= ahb_haddr[8:5];
        request_index   <= INDEX_BITS'(ahb_haddr[4:2]);
      end
    end
  end

  // Write data is taken in the data phase. The last load is at the edge
  // that raises req.
  always_ff @(posedge clk_fab) begin
    if (state == START) begin
      if (request_table) begin
        request_wdata <= CFG_DATA_BITS'(ahb_hwdata[8*lane +: 8]);
      end else begin
        request_wdata <= ahb_hwdata[CFG_DATA_BITS-1:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------

  // A transfer waits in START until the acknowledge of the previous
  // one has fallen. A vector reset seen in START or WAIT ends it with
  // ERROR, unless its acknowledge has already been seen. The ready
  // states (IDLE, OKAY, ERROR2) share the default branch.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      state <= IDLE;
    end else begin
      case (state)
        START: begin
          if (!vec_ready) begin
            state <= ERROR1;
          end else if (!ack_seen) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_seen) begin
            state <= response_error ? ERROR1 : OKAY;
          end else if (!vec_ready) begin
            state <= ERROR1;
          end
        end
        ERROR1: begin
          state <= ERROR2;
        end
        default: begin
          if (!address_phase) begin
            state <= IDLE;
          end else if (accepted && vec_ready) begin
            state <= START;
          end else begin
            state <= ERROR1;
          end
        end
      endcase
    end
  end

  // req is high exactly in WAIT. It is a flop of its own so that the
  // crossing sees no decode glitch.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      req <= 1'b0;
    end else begin
      req <= (state == START || state == WAIT) && vec_ready && !ack_seen;
    end
  end

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------

  assign ahb_hreadyout = state == IDLE || state == OKAY || state == ERROR2;
  assign ahb_hresp     = state == ERROR1 || state == ERROR2;

  always_comb begin
    ahb_hrdata = '0;
    if (state == OKAY && !request_write) begin
      if (request_table) begin
        ahb_hrdata = {24'b0, response_rdata[7:0]} << {lane, 3'b000};
      end else begin
        ahb_hrdata[CFG_DATA_BITS-1:0] = response_rdata;
      end
    end
  end

endmodule
