// ------------------------------------------------------------------
// rlm_clkgate_cell.sv
// Cell view of the clock gate wrapper, read by synthesis only
// ------------------------------------------------------------------
// Synthesis reads this file in place of rtl/rlm_clkgate.sv
// (flow/config.mk), so that every gate of the netlist is the kit's
// latch-based cell sg13g2_slgcp_1. The RTL's wrapper describes the
// cell's function (a latch open while the clock is low, ahead of an
// AND), which the sign-off rtl check compares with this cell in the
// final netlist.

module rlm_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
