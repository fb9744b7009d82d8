// ------------------------------------------------------------------
// rlm_regs_rx_agent.sv
// Register reads in the rx domain
// ------------------------------------------------------------------

module rlm_regs_rx_agent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_se,

  // Four-phase request from the apb domain, select held while it runs
  input  logic        request,
  input  logic [1:0]  select,
  output logic        ack,
  output logic        busy,
  output logic [15:0] value,

  input  logic [15:0] short_count,
  input  logic [15:0] stray_count,
  input  logic [3:0]  gen
);

  logic request_seen;

  rlm_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (request_seen && !ack) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= request_seen || ack;
    end
  end

  // Read by the apb domain only while ack is high
  logic value_clk;

  rlm_clkgate u_gate_value (
    .clk         (clk),
    .enable      (request_seen && !ack),
    .test_enable (scan_se),
    .gclk        (value_clk)
  );

  always_ff @(posedge value_clk) begin
    case (select)
      2'd0:    value <= short_count;
      2'd1:    value <= stray_count;
      default: value <= {12'd0, gen};
    endcase
  end

endmodule
