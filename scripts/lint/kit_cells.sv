// ------------------------------------------------------------------
// kit_cells.sv
// Port lists of the two kit cells that the RTL instantiates, read by
// make lint alone
// ------------------------------------------------------------------
// The kit's cell models are built on user-defined primitives, which the
// lint tool does not read. Lint checks the RTL against these port
// lists; simulation and synthesis use the kit's own models and views.

/* verilator lint_off UNUSEDSIGNAL */
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  assign GCLK = 1'b0;
endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = 1'b0;
endmodule
/* verilator lint_on UNUSEDSIGNAL */
