// ------------------------------------------------------------------
// rlm_clkctl.sv
// Root clock mux and two-pulse capture gate
// ------------------------------------------------------------------

module rlm_clkctl (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_se,
  input  logic selected,
  input  logic rst_n,
  output logic root_clk,
  output logic occ_done
);

  logic se_sync;
  logic se_previous;
  logic window;
  logic second;
  logic done;
  logic idle;
  logic capture_start;
  logic gated_clk;

  // Scan enable into the fast clock
  rlm_sync u_se_sync (
    .clk   (fast_clk),
    .rst_n (rst_n),
    .d     (scan_se),
    .q     (se_sync)
  );

  always_ff @(posedge fast_clk or negedge rst_n) begin
    if (!rst_n) begin
      se_previous <= 1'b0;
    end else begin
      se_previous <= se_sync;
    end
  end

  // Capture window
  assign idle          = !window && !second && !done;
  assign capture_start = test_mode && selected && idle && se_previous && !se_sync;

  always_ff @(posedge fast_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else if (capture_start) begin
      window <= 1'b1;
    end else if (second) begin
      window <= 1'b0;
    end
  end

  always_ff @(posedge fast_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= window;
    end
  end

  // Done follows one cycle after the second pulse, so the root is low for
  // good before the tester may raise scan_se and switch the mux.
  always_ff @(posedge fast_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (second && !window) begin
      done <= 1'b1;
    end else if (se_sync) begin
      done <= 1'b0;
    end
  end

  assign occ_done = done;

  // Capture gate, free-running in func mode
  rlm_clkgate u_gate (
    .clk         (fast_clk),
    .enable      (!test_mode || window),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  // Root mux, switched only while both inputs are low
  rlm_clkmux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (test_mode && scan_se),
    .clk_out (root_clk)
  );

endmodule
