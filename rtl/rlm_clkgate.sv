// ------------------------------------------------------------------
// rlm_clkgate.sv
// Latch-based clock gate: the function of the kit cell sg13g2_slgcp_1
// ------------------------------------------------------------------

module rlm_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
