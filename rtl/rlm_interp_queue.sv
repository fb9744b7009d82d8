// ------------------------------------------------------------------
// rlm_interp_queue.sv
// Estimate write queue of one estimate RAM
// ------------------------------------------------------------------

module rlm_interp_queue #(
  parameter  int DEPTH      = 2,
  parameter  int WIDTH      = 40,
  localparam int POINT_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_se,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [POINT_BITS-1:0] write_point;
  logic [POINT_BITS-1:0] read_point;
  logic [COUNT_BITS-1:0] count;

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_point <= '0;
      read_point  <= '0;
      count       <= '0;
    end else if (flush) begin
      write_point <= '0;
      read_point  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_point <= write_point + 1'b1;
      end
      if (pop) begin
        read_point <= read_point + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic entry_clk;

    rlm_clkgate u_gate_entry (
      .clk         (clk),
      .enable      (push && (write_point == POINT_BITS'(e))),
      .test_enable (scan_se),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= push_data;
    end
  end

  assign valid = (count != '0);
  assign head  = entry[read_point];

endmodule
