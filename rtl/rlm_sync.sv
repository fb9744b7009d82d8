// ------------------------------------------------------------------
// rlm_sync.sv
// Multi-flop synchronizer
// ------------------------------------------------------------------

module rlm_sync #(
  parameter int               STAGES      = 2,
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]             stage0;
  logic [STAGES-1:0][WIDTH-1:0] chain;

  // First stage, the only flop that may go metastable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= RESET_VALUE;
    end else begin
      stage0 <= d;
    end
  end

  assign chain[0] = stage0;

  // Resolution stages
  for (genvar i = 1; i < STAGES; i++) begin : stage
    logic [WIDTH-1:0] flop;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flop <= RESET_VALUE;
      end else begin
        flop <= chain[i-1];
      end
    end

    assign chain[i] = flop;
  end

  assign q = chain[STAGES-1];

endmodule
