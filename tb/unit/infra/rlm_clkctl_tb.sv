// ------------------------------------------------------------------
// rlm_clkctl_tb.sv
// Unit testbench of the clock controllers and reset synchronizers
// ------------------------------------------------------------------

`timescale 1ns/1ps

module rlm_clkctl_tb;

  localparam real DSP_PERIOD  = 8.695;
  localparam real RX_PERIOD   = 16.276;
  localparam real SCAN_PERIOD = 40.0;

  logic dsp_clk  = 1'b0;
  logic rx_clk   = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_rx_n  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_se   = 1'b0;
  logic occ_sel   = 1'b0;

  logic clk_dsp_root;
  logic clk_rx_root;
  logic dsp_occ_done;
  logic rx_occ_done;
  logic dsp_rst_async_n;
  logic dsp_rst_sync_n;
  logic rx_rst_async_n;
  logic rx_rst_sync_n;

  int errors = 0;

  always #(DSP_PERIOD / 2.0) dsp_clk = !dsp_clk;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;

  // ---------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------
  rlm_reset_sync u_rst_dsp_sync (
    .clk         (clk_dsp_root),
    .rst_n       (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_async_n (dsp_rst_async_n),
    .rst_sync_n  (dsp_rst_sync_n)
  );

  rlm_reset_sync u_rst_rx_sync (
    .clk         (clk_rx_root),
    .rst_n       (rst_rx_n),
    .test_mode   (test_mode),
    .rst_async_n (rx_rst_async_n),
    .rst_sync_n  (rx_rst_sync_n)
  );

  rlm_clkctl u_clkctl_dsp (
    .fast_clk  (dsp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_se   (scan_se),
    .selected  (!occ_sel),
    .rst_n     (dsp_rst_async_n),
    .root_clk  (clk_dsp_root),
    .occ_done  (dsp_occ_done)
  );

  rlm_clkctl u_clkctl_rx (
    .fast_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_se   (scan_se),
    .selected  (occ_sel),
    .rst_n     (rx_rst_async_n),
    .root_clk  (clk_rx_root),
    .occ_done  (rx_occ_done)
  );

  // ---------------------------------------------------------------
  // Root monitors
  // ---------------------------------------------------------------
  // Every high and low phase of a root must last at least half a period
  // of its fast clock, so a truncated pulse or a glitch of any width
  // is an error.
  int  dsp_rises = 0;
  int  rx_rises  = 0;
  real dsp_last_edge = -100.0;
  real rx_last_edge  = -100.0;

  always @(clk_dsp_root) begin
    if ($realtime - dsp_last_edge < DSP_PERIOD / 2.0 - 0.01) begin
      $display("ERROR %0t dsp root phase of %0.3f ns", $time, $realtime - dsp_last_edge);
      errors++;
    end
    dsp_last_edge = $realtime;
    if (clk_dsp_root === 1'b1) begin
      dsp_rises++;
    end
  end

  always @(clk_rx_root) begin
    if ($realtime - rx_last_edge < RX_PERIOD / 2.0 - 0.01) begin
      $display("ERROR %0t rx root phase of %0.3f ns", $time, $realtime - rx_last_edge);
      errors++;
    end
    rx_last_edge = $realtime;
    if (clk_rx_root === 1'b1) begin
      rx_rises++;
    end
  end

  // No unknown root or done once the first reset is over
  logic reset_done = 1'b0;

  always @(clk_dsp_root or clk_rx_root or dsp_occ_done or rx_occ_done or reset_done) begin
    if (reset_done && (^{clk_dsp_root, clk_rx_root, dsp_occ_done, rx_occ_done} === 1'bx)) begin
      $display("ERROR %0t unknown root clock or occ_done %b%b%b%b", $time, clk_dsp_root, clk_rx_root, dsp_occ_done, rx_occ_done);
      errors++;
    end
  end

  // occ_done may rise only once the second pulse has ended
  always @(posedge dsp_occ_done) begin
    if (clk_dsp_root !== 1'b0) begin
      $display("ERROR %0t dsp occ_done rose while the root was high", $time);
      errors++;
    end
  end

  always @(posedge rx_occ_done) begin
    if (clk_rx_root !== 1'b0) begin
      $display("ERROR %0t rx occ_done rose while the root was high", $time);
      errors++;
    end
  end

  // ---------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR %0t %s", $time, message);
      errors++;
    end
  endtask

  task automatic scan_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // Shift with scan_clk at both roots and no fast pulse
  task automatic shift(input int count);
    int dsp_start;
    int rx_start;
    dsp_start = dsp_rises;
    rx_start  = rx_rises;
    scan_pulses(count);
    #(SCAN_PERIOD / 2.0);
    check(dsp_rises - dsp_start == count, $sformatf("dsp root gave %0d pulses in a shift of %0d", dsp_rises - dsp_start, count));
    check(rx_rises - rx_start == count, $sformatf("rx root gave %0d pulses in a shift of %0d", rx_rises - rx_start, count));
  endtask

  // One capture window. fall_phase and rise_phase place the scan_se
  // edges within the period of the selected fast clock (0 to 1).
  task automatic capture(input logic select_rx, input real fall_phase, input real rise_phase);
    real period;
    int  dsp_start;
    int  rx_start;
    int  expected_dsp;
    int  expected_rx;
    int  wait_cycles;

    occ_sel   = select_rx;
    period    = select_rx ? RX_PERIOD : DSP_PERIOD;
    dsp_start = dsp_rises;
    rx_start  = rx_rises;

    if (select_rx) begin
      @(posedge rx_clk);
    end else begin
      @(posedge dsp_clk);
    end
    #(fall_phase * period);
    scan_se = 1'b0;

    wait_cycles = 0;
    while (!(select_rx ? rx_occ_done : dsp_occ_done) && wait_cycles < 20) begin
      #(period);
      wait_cycles++;
    end
    check(select_rx ? rx_occ_done : dsp_occ_done, "occ_done did not rise");
    check(!(select_rx ? dsp_occ_done : rx_occ_done), "occ_done of the other controller rose");

    // Nothing more while the tester waits
    #(5.0 * period);
    check(select_rx ? rx_occ_done : dsp_occ_done, "occ_done fell before scan_se rose");

    expected_dsp = select_rx ? 0 : 2;
    expected_rx  = select_rx ? 2 : 0;
    check(dsp_rises - dsp_start == expected_dsp, $sformatf("dsp root gave %0d capture pulses, select_rx %0b, phases %0.3f", dsp_rises - dsp_start, select_rx, fall_phase));
    check(rx_rises - rx_start == expected_rx, $sformatf("rx root gave %0d capture pulses, select_rx %0b, phases %0.3f", rx_rises - rx_start, select_rx, fall_phase));

    if (select_rx) begin
      @(posedge rx_clk);
    end else begin
      @(posedge dsp_clk);
    end
    #(rise_phase * period);
    scan_se = 1'b1;
    #0.1;
    check(dsp_rises - dsp_start == expected_dsp, "a root pulsed when scan_se rose");
    check(rx_rises - rx_start == expected_rx, "a root pulsed when scan_se rose");

    // The first shift pulse follows scan_se closely
    #2.0;
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    check(dsp_rises - dsp_start == expected_dsp + 1, "dsp root missed the first shift pulse");
    check(rx_rises - rx_start == expected_rx + 1, "rx root missed the first shift pulse");
    #(4.0 * period);
    check(!dsp_occ_done && !rx_occ_done, "occ_done did not clear after scan_se rose");
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  int dsp_reference;
  int rx_reference;
  int dsp_start;
  int rx_start;

  always @(posedge dsp_clk) dsp_reference++;
  always @(posedge rx_clk) rx_reference++;

  initial begin
    // Reset: asynchronous assertion, synchronous release
    #1;
    check(!dsp_rst_async_n && !rx_rst_async_n, "rst_async_n not asserted at once");
    #(4.0 * RX_PERIOD);
    check(!dsp_rst_sync_n && !rx_rst_sync_n, "rst_sync_n not asserted with the clock running");
    @(negedge dsp_clk);
    rst_dsp_n = 1'b1;
    check(!dsp_rst_async_n && !dsp_rst_sync_n, "dsp reset released without a clock edge");
    @(posedge dsp_clk);
    #0.1;
    check(!dsp_rst_async_n && !dsp_rst_sync_n, "dsp reset released after one edge");
    @(posedge dsp_clk);
    #0.1;
    check(dsp_rst_async_n && dsp_rst_sync_n, "dsp reset not released after two edges");
    @(negedge rx_clk);
    rst_rx_n = 1'b1;
    @(posedge rx_clk);
    @(posedge rx_clk);
    #0.1;
    check(rx_rst_async_n && rx_rst_sync_n, "rx reset not released after two edges");
    reset_done = 1'b1;

    // Assertion in the middle of a clock phase
    #(DSP_PERIOD / 4.0);
    rst_dsp_n = 1'b0;
    #0.1;
    check(!dsp_rst_async_n, "rst_async_n not asserted asynchronously");
    check(dsp_rst_sync_n, "rst_sync_n asserted between clock edges");
    @(posedge dsp_clk);
    @(posedge dsp_clk);
    #0.1;
    check(!dsp_rst_sync_n, "rst_sync_n not asserted after two edges");
    rst_dsp_n = 1'b1;
    repeat (3) @(posedge dsp_clk);

    // Func mode: each root follows its fast clock
    dsp_start     = dsp_rises;
    rx_start      = rx_rises;
    dsp_reference = 0;
    rx_reference  = 0;
    #1000;
    check(dsp_rises - dsp_start == dsp_reference, "dsp root does not follow dsp_clk in func mode");
    check(rx_rises - rx_start == rx_reference, "rx root does not follow rx_clk in func mode");

    // scan_se alone does nothing in func mode
    scan_se = 1'b1;
    #200;
    scan_se = 1'b0;
    #200;
    check(!dsp_occ_done && !rx_occ_done, "occ_done rose in func mode");
    check(dsp_rises - dsp_start == dsp_reference, "dsp root disturbed by scan_se in func mode");
    check(rx_rises - rx_start == rx_reference, "rx root disturbed by scan_se in func mode");

    // Test mode entry with scan_se low, then shift
    @(posedge dsp_clk);
    #(DSP_PERIOD / 4.0);
    test_mode = 1'b1;
    #100;
    scan_se = 1'b1;
    #100;
    shift(12);

    // Reset bypass in test mode
    rst_rx_n = 1'b0;
    #0.1;
    check(!rx_rst_async_n && !rx_rst_sync_n, "raw reset does not bypass in test mode");
    rst_rx_n = 1'b1;
    #0.1;
    check(rx_rst_async_n && rx_rst_sync_n, "raw reset release does not bypass in test mode");

    // Capture windows with scan_se edges in both phases of each fast clock
    for (int select_rx = 0; select_rx < 2; select_rx++) begin
      for (int step = 0; step < 8; step++) begin
        capture(select_rx[0], (step + 0.37) / 8.0, ((step * 3) % 8 + 0.61) / 8.0);
        shift(3);
      end
    end

    // Return to func mode
    scan_se = 1'b0;
    #100;
    test_mode = 1'b0;
    #100;
    dsp_start     = dsp_rises;
    rx_start      = rx_rises;
    dsp_reference = 0;
    rx_reference  = 0;
    #1000;
    check(dsp_rises - dsp_start == dsp_reference, "dsp root does not follow dsp_clk after test mode");
    check(rx_rises - rx_start == rx_reference, "rx root does not follow rx_clk after test mode");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
