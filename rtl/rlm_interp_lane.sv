// ------------------------------------------------------------------
// rlm_interp_lane.sv
// Complex MAC lane of the Wiener interpolator
// ------------------------------------------------------------------

module rlm_interp_lane (
  input  logic        clk,
  input  logic        scan_se,
  input  logic [31:0] pilot,
  input  logic [31:0] coef,
  input  logic        conj,
  input  logic        acc_en,
  input  logic        acc_first,
  input  logic        done,
  output logic [31:0] estimate
);

  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;

  logic signed [31:0] prod_rr;
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_ri;
  logic signed [31:0] prod_ir;

  logic signed [32:0] term_re;
  logic signed [32:0] term_im;

  logic signed [36:0] acc_re;
  logic signed [36:0] acc_im;

  // Operand register
  always_ff @(posedge clk) begin
    pilot_re <= pilot[31:16];
    pilot_im <= pilot[15:0];
  end

  assign coef_re = coef[31:16];
  assign coef_im = coef[15:0];

  // Partial products
  always_ff @(posedge clk) begin
    prod_rr <= coef_re * pilot_re;
    prod_ii <= coef_im * pilot_im;
    prod_ri <= coef_re * pilot_im;
    prod_ir <= coef_im * pilot_re;
  end

  // Complex product, coefficient conjugated on mirrored classes
  always_ff @(posedge clk) begin
    if (conj) begin
      term_re <= 33'(prod_rr) + 33'(prod_ii);
      term_im <= 33'(prod_ri) - 33'(prod_ir);
    end else begin
      term_re <= 33'(prod_rr) - 33'(prod_ii);
      term_im <= 33'(prod_ri) + 33'(prod_ir);
    end
  end

  // Exact accumulation over the twelve taps
  logic acc_clk;

  rlm_clkgate u_gate_accumulator (
    .clk         (clk),
    .enable      (acc_en),
    .test_enable (scan_se),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (acc_first) begin
      acc_re <= 37'(term_re);
      acc_im <= 37'(term_im);
    end else begin
      acc_re <= acc_re + 37'(term_re);
      acc_im <= acc_im + 37'(term_im);
    end
  end

  // Saturate acc >>> 14 to 16 bits
  function automatic logic [15:0] saturate(input logic [22:0] value);
    if (value[22:15] == {8{value[15]}}) begin
      return value[15:0];
    end
    return value[22] ? 16'h8000 : 16'h7fff;
  endfunction

  logic estimate_clk;

  rlm_clkgate u_gate_estimate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_se),
    .gclk        (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate <= {saturate(acc_re[36:14]), saturate(acc_im[36:14])};
  end

endmodule
