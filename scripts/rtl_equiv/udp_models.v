// ------------------------------------------------------------------
// udp_models.v
// Kit primitives as synthesizable modules
// ------------------------------------------------------------------

// Only the functional rows of the kit's tables are kept. The notifier
// and the X-handling inputs (v, xcr) have no effect here.

module ihp_dff_r (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule

module ihp_mux2 (output z, input a, input b, input s);
  assign z = s ? b : a;
endmodule

module ihp_latch (output reg q, input v, input clk, input d);
  always @*
    if (clk)
      q = d;
endmodule

// Register that presets to one, in true polarity (set_flops.py)
module equiv_preset_dff (input CLK, input D, input RESET_B, output reg Q);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b1;
    else
      Q <= D;
endmodule
