// ------------------------------------------------------------------
// unused_signal.sv
// Bad case of make lint-bad: an input that nothing reads
// ------------------------------------------------------------------
module unused_signal (
  input  logic clk,
  input  logic d,
  input  logic spare,
  output logic q
);
  always_ff @(posedge clk) q <= d;
endmodule
