// ------------------------------------------------------------------
// rlm_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ------------------------------------------------------------------

module rlm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic release_n;
  logic edge_n;

  // Asynchronous assertion, release on the second edge
  rlm_sync u_release_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // Assertion and release both on clock edges, so flops behind it never
  // change between edges. It asserts only while the clock runs.
  rlm_sync u_edge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (edge_n)
  );

  // Raw port in test mode
  assign rst_async_n = test_mode ? rst_n : release_n;
  assign rst_sync_n  = test_mode ? rst_n : edge_n;

endmodule
