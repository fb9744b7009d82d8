// ------------------------------------------------------------------
// rlm_regs_dsp_agent.sv
// Register and table accesses in the dsp domain
// ------------------------------------------------------------------

module rlm_regs_dsp_agent (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_se,

  // Four-phase request from the apb domain, fields held while it runs
  input  logic        request,
  input  logic [2:0]  select,
  input  logic        write,
  input  logic        table_select,
  input  logic [7:0]  index,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        busy,
  output logic        error,
  output logic [31:0] value,

  input  logic [15:0] interp_cycles,
  input  logic [23:0] freq,
  input  logic [15:0] resync_count,
  input  logic [15:0] record_count,
  input  logic        bist_busy,

  output logic        ctbl_req,
  output logic        ctbl_we,
  output logic [7:0]  ctbl_addr,
  output logic [31:0] ctbl_wdata,
  input  logic        ctbl_ack,
  input  logic [31:0] ctbl_rdata,

  output logic        btbl_req,
  output logic        btbl_we,
  output logic [7:0]  btbl_addr,
  output logic [15:0] btbl_wdata,
  input  logic        btbl_ack,
  input  logic [15:0] btbl_rdata
);

  localparam logic [2:0] SELECT_INTERP_CYCLES = 3'd0;
  localparam logic [2:0] SELECT_FREQ          = 3'd1;
  localparam logic [2:0] SELECT_RESYNC_COUNT  = 3'd2;
  localparam logic [2:0] SELECT_RECORD_COUNT  = 3'd3;

  logic request_seen;
  logic start;
  logic table_access;
  logic table_done;
  logic bist_seen;

  rlm_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .d    (request),
    .q    (request_seen)
  );

  assign start        = request_seen && !ack && !ctbl_req && !btbl_req;
  assign table_access = (select == 3'd4);
  assign table_done   = (ctbl_req && ctbl_ack) || (btbl_req && btbl_ack);

  // ---------------------------------------------------------------
  // Table request to the owner of the RAM
  // ---------------------------------------------------------------
  // No table is touched while the memory test runs: its macros are
  // under test and their contents are lost anyway.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ctbl_req <= 1'b0;
      btbl_req <= 1'b0;
    end else if (table_done) begin
      ctbl_req <= 1'b0;
      btbl_req <= 1'b0;
    end else if (start && table_access && !bist_busy) begin
      ctbl_req <= !table_select;
      btbl_req <= table_select;
    end
  end

  logic start_clk;

  rlm_clkgate u_gate_fields (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_se),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    ctbl_we    <= write;
    ctbl_addr  <= index;
    ctbl_wdata <= wdata;
    btbl_we    <= write;
    btbl_addr  <= index;
    btbl_wdata <= wdata[15:0];
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bist_seen <= 1'b0;
    end else if (start) begin
      bist_seen <= bist_busy;
    end else if (bist_busy) begin
      bist_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Result and acknowledge
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ack <= 1'b0;
    end else if ((start && !(table_access && !bist_busy)) || table_done) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // The apb side starts a request only once this has been seen low, since
  // a request that its reset cut can still hold a table for a window.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
    end else begin
      busy <= request_seen || ack || ctbl_req || btbl_req;
    end
  end

  // Like value, error has no reset: the apb side may still take it after
  // a dsp reset has cleared the acknowledge.
  always_ff @(posedge clk) begin
    if (start && !(table_access && !bist_busy)) begin
      error <= table_access;
    end else if (table_done) begin
      error <= bist_seen || bist_busy;
    end
  end

  // Read by the apb domain only while ack is high
  logic value_clk;

  rlm_clkgate u_gate_value (
    .clk         (clk),
    .enable      (start || (ctbl_req && ctbl_ack) || (btbl_req && btbl_ack)),
    .test_enable (scan_se),
    .gclk        (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (start) begin
      case (select)
        SELECT_INTERP_CYCLES: value <= {16'd0, interp_cycles};
        SELECT_FREQ:          value <= {8'd0, freq};
        SELECT_RESYNC_COUNT:  value <= {16'd0, resync_count};
        SELECT_RECORD_COUNT:  value <= {16'd0, record_count};
        default:              value <= 32'd0;
      endcase
    end else if (ctbl_req && ctbl_ack) begin
      value <= ctbl_rdata;
    end else begin
      value <= {16'd0, btbl_rdata};
    end
  end

endmodule
