// ------------------------------------------------------------------
// clkctl_tb.sv
// Clock controller testbench on a kit-cell netlist
// ------------------------------------------------------------------

`timescale 1ns/100fs
`include "probe.svh"

module clkctl_tb;

  localparam real DSP_PERIOD  = 8.695;
  localparam real RX_PERIOD   = 16.276;
  localparam real APB_PERIOD  = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real GLITCH      = 0.4;
  localparam int  PHASES      = 12;
  localparam int  DONE_CYCLES = 12;
  localparam int  CLEAR_CYCLES = 6;

  logic       dsp_clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic       apb_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_se = 1'b0;
  logic       test_occ_sel = 1'b0;
  wire        test_occ_done;

  always #(DSP_PERIOD / 2.0) dsp_clk = !dsp_clk;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  always #(APB_PERIOD / 2.0) apb_clk = !apb_clk;

  // ================================================================
  // Device
  // ================================================================

`ifdef CLKCTL_ALONE
  wire occ_done_dsp;
  wire occ_done_rx;

  rlm_clkctl u_clkctl_dsp (
    .fast_clk (dsp_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_se  (scan_se),
    .selected (!test_occ_sel),
    .rst_n    (rst_n),
    .root_clk (),
    .occ_done (occ_done_dsp)
  );

  rlm_clkctl u_clkctl_rx (
    .fast_clk (rx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_se  (scan_se),
    .selected (test_occ_sel),
    .rst_n    (rst_n),
    .root_clk (),
    .occ_done (occ_done_rx)
  );

  assign test_occ_done = test_occ_sel ? occ_done_rx : occ_done_dsp;
`else
  rlm dut (
    .elem_valid     (1'b0),
    .elem_ready     (),
    .elem_data      (32'd0),
    .elem_symbol    (8'd0),
    .elem_subcarrier(8'd0),
    .ind_valid      (),
    .ind_ready      (1'b1),
    .ind_data       (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .dsp_clk        (dsp_clk),
    .rx_clk         (rx_clk),
    .apb_clk        (apb_clk),
    .scan_clk       (scan_clk),
    .rst_dsp_n      (rst_n),
    .rst_rx_n       (rst_n),
    .rst_apb_n      (rst_n),
    .scan_se        (scan_se),
    .scan_si        (8'd0),
    .scan_so        (),
    .test_mode      (test_mode),
    .test_occ_sel   (test_occ_sel),
    .test_occ_done  (test_occ_done),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      ()
  );
`endif

  wire dsp_root = `DSP_ROOT;
  wire rx_root  = `RX_ROOT;

  // ================================================================
  // Monitors
  // ================================================================

  // Edge counts and times, cleared by each step of the sequence
  int  dsp_rises;
  int  rx_rises;
  int  scan_rises;
  int  fast_rises_dsp;
  int  fast_rises_rx;
  real dsp_rise_time [0:7];
  real rx_rise_time  [0:7];
  real dsp_fall_last;
  real rx_fall_last;

  always @(posedge dsp_root) begin
    if (dsp_rises < 8) dsp_rise_time[dsp_rises] = $realtime;
    dsp_rises++;
  end

  always @(posedge rx_root) begin
    if (rx_rises < 8) rx_rise_time[rx_rises] = $realtime;
    rx_rises++;
  end

  always @(negedge dsp_root) dsp_fall_last = $realtime;
  always @(negedge rx_root) rx_fall_last = $realtime;
  always @(posedge scan_clk) scan_rises++;
  always @(posedge dsp_clk) fast_rises_dsp++;
  always @(posedge rx_clk) fast_rises_rx++;

  task automatic clear_counts;
    dsp_rises      = 0;
    rx_rises       = 0;
    scan_rises     = 0;
    fast_rises_dsp = 0;
    fast_rises_rx  = 0;
  endtask

  // Shortest phase on each root while armed
  logic armed = 1'b0;
  real  dsp_edge_last = 0.0;
  real  rx_edge_last = 0.0;
  real  dsp_phase_min = 1.0e9;
  real  rx_phase_min = 1.0e9;
  int   glitches = 0;

  always @(dsp_root) begin
    if (armed && $realtime - dsp_edge_last < dsp_phase_min) dsp_phase_min = $realtime - dsp_edge_last;
    if (armed && $realtime - dsp_edge_last < GLITCH * DSP_PERIOD) begin
      glitches++;
      if (glitches <= 5)
        $display("  glitch on dsp root at %0.3f ns: phase %0.3f ns", $realtime, $realtime - dsp_edge_last);
    end
    dsp_edge_last = $realtime;
  end

  always @(rx_root) begin
    if (armed && $realtime - rx_edge_last < rx_phase_min) rx_phase_min = $realtime - rx_edge_last;
    if (armed && $realtime - rx_edge_last < GLITCH * RX_PERIOD) begin
      glitches++;
      if (glitches <= 5)
        $display("  glitch on rx root at %0.3f ns: phase %0.3f ns", $realtime, $realtime - rx_edge_last);
    end
    rx_edge_last = $realtime;
  end

  // Root edges in shift that scan_clk did not make
  logic shifting = 1'b0;
  int   foreign_dsp = 0;
  int   foreign_rx = 0;

  always @(posedge dsp_root) if (shifting) #0.001 if (!scan_clk) foreign_dsp++;
  always @(posedge rx_root)  if (shifting) #0.001 if (!scan_clk) foreign_rx++;

  // Done may fall only after scan_se rose
  int  done_drops = 0;
  real done_rise_time;

  always @(negedge test_occ_done) if (test_mode && !scan_se) done_drops++;
  always @(posedge test_occ_done) done_rise_time = $realtime;

  // ================================================================
  // Results
  // ================================================================

  int failures = 0;

  task automatic check(input string name, input bit ok, input string detail);
    $display("check  %-52s %s  %s", name, ok ? "pass" : "FAIL", detail);
    if (!ok) failures++;
  endtask

  // Per domain: index 0 dsp, 1 rx
  int  windows      [2];
  int  pulse_errors [2];
  int  other_errors [2];
  int  shift_errors [2];
  int  done_early   [2];
  int  done_late    [2];
  int  done_order   [2];
  int  done_stuck   [2];
  real spacing_min  [2];
  real spacing_max  [2];

  // ================================================================
  // Sequence
  // ================================================================

  task automatic shift(input int cycles);
    int dsp_before;
    int rx_before;
    int scan_before;
    dsp_before  = dsp_rises;
    rx_before   = rx_rises;
    scan_before = scan_rises;
    shifting = 1'b1;
    repeat (cycles) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
    #1 shifting = 1'b0;
    if (dsp_rises - dsp_before != scan_rises - scan_before) shift_errors[0]++;
    if (rx_rises - rx_before != scan_rises - scan_before) shift_errors[1]++;
  endtask

  task automatic wait_fast(input int domain, input real phase);
    if (domain == 0) @(posedge dsp_clk);
    else @(posedge rx_clk);
    #(phase);
  endtask

  task automatic capture(input int domain, input int step);
    real period;
    real fall_phase;
    real rise_phase;
    int  own_rises;
    int  other_rises;
    bit  done_seen;
    period     = domain == 0 ? DSP_PERIOD : RX_PERIOD;
    fall_phase = (step + 0.5) / PHASES * period;
    rise_phase = (((step * 5 + 2) % PHASES) + 0.5) / PHASES * period;

    // Drop scan_se with scan_clk held low
    #(SCAN_PERIOD / 2.0);
    wait_fast(domain, fall_phase);
    if (test_occ_done !== 1'b0) done_early[domain]++;
    clear_counts();
    done_rise_time = -1.0;
    scan_se = 1'b0;

    // Window and done
    done_seen = 1'b0;
    for (int cycle = 0; cycle < DONE_CYCLES && !done_seen; cycle++) begin
      wait_fast(domain, period / 4.0);
      if (test_occ_done === 1'b1) done_seen = 1'b1;
    end
    if (!done_seen) done_late[domain]++;
    repeat (3) wait_fast(domain, 0.0);

    // Raise scan_se, then wait for done to clear
    wait_fast(domain, rise_phase);
    scan_se = 1'b1;
    done_seen = 1'b1;
    for (int cycle = 0; cycle < CLEAR_CYCLES && done_seen; cycle++) begin
      wait_fast(domain, period / 4.0);
      if (test_occ_done === 1'b0) done_seen = 1'b0;
    end
    if (done_seen) done_stuck[domain]++;
    windows[domain]++;

    // Root pulses from the drop of scan_se to here, with scan_clk low all along
    own_rises   = domain == 0 ? dsp_rises : rx_rises;
    other_rises = domain == 0 ? rx_rises : dsp_rises;
    if (other_rises != 0) other_errors[domain]++;
    if (own_rises != 2) begin
      pulse_errors[domain]++;
      if (pulse_errors[domain] <= 3)
        $display("  %s window, scan_se dropped at %0.2f of the period: %0d pulses",
                 domain == 0 ? "dsp" : "rx", fall_phase / period, own_rises);
    end else begin
      real spacing;
      spacing = domain == 0 ? dsp_rise_time[1] - dsp_rise_time[0] : rx_rise_time[1] - rx_rise_time[0];
      if (spacing < spacing_min[domain]) spacing_min[domain] = spacing;
      if (spacing > spacing_max[domain]) spacing_max[domain] = spacing;
      if (done_rise_time < (domain == 0 ? dsp_fall_last : rx_fall_last)) done_order[domain]++;
    end
  endtask

  initial begin
    string detail;
    int    dsp_expected;
    int    rx_expected;

    for (int domain = 0; domain < 2; domain++) begin
      windows[domain]      = 0;
      pulse_errors[domain] = 0;
      other_errors[domain] = 0;
      shift_errors[domain] = 0;
      done_early[domain]   = 0;
      done_late[domain]    = 0;
      done_order[domain]   = 0;
      done_stuck[domain]   = 0;
      spacing_min[domain]  = 1.0e9;
      spacing_max[domain]  = 0.0;
    end

    // Functional mode
    #100 rst_n = 1'b1;
    #200;
    clear_counts();
    #1000;
    dsp_expected = fast_rises_dsp;
    rx_expected  = fast_rises_rx;
    $sformat(detail, "(%0d and %0d edges, clocks %0d and %0d)", dsp_rises, rx_rises, dsp_expected, rx_expected);
    check("func: roots follow dsp_clk and rx_clk", dsp_rises == dsp_expected && rx_rises == rx_expected
          && dsp_expected > 100 && rx_expected > 50, detail);

    // Test mode is static, entered under reset in shift
    rst_n = 1'b0;
    #50 test_mode = 1'b1;
    scan_se = 1'b1;
    #50 rst_n = 1'b1;
    #100 armed = 1'b1;
    shift(4);

    // Capture windows, with scan_se dropped and raised across the fast period
    for (int domain = 0; domain < 2; domain++) begin
      test_occ_sel = domain == 1;
      shift(2);
      for (int step = 0; step < PHASES; step++) begin
        capture(domain, step);
        shift(3);
      end
    end
    armed = 1'b0;

    for (int domain = 0; domain < 2; domain++) begin
      string name;
      real   period;
      name   = domain == 0 ? "dsp" : "rx";
      period = domain == 0 ? DSP_PERIOD : RX_PERIOD;

      $sformat(detail, "(%0d windows, %0d wrong)", windows[domain], pulse_errors[domain]);
      check({name, " capture: exactly two pulses per window"},
            windows[domain] == PHASES && pulse_errors[domain] == 0, detail);
      $sformat(detail, "(%0.3f to %0.3f ns, period %0.3f ns)", spacing_min[domain], spacing_max[domain], period);
      check({name, " capture: pulse spacing at the domain period"},
            spacing_max[domain] > 0.0 && spacing_min[domain] > 0.99 * period && spacing_max[domain] < 1.01 * period,
            detail);
      $sformat(detail, "(%0d windows with pulses there)", other_errors[domain]);
      check({name, " capture: no pulse on the other root"}, other_errors[domain] == 0, detail);
      $sformat(detail, "(%0d edges not from scan_clk, %0d bursts with a wrong count)",
               domain == 0 ? foreign_dsp : foreign_rx, shift_errors[domain]);
      check({name, " shift: only scan_clk pulses at the root"},
            shift_errors[domain] == 0 && (domain == 0 ? foreign_dsp : foreign_rx) == 0, detail);
      $sformat(detail, "(early %0d, late %0d, before 2nd pulse ended %0d, not cleared %0d)",
               done_early[domain], done_late[domain], done_order[domain], done_stuck[domain]);
      check({name, " test_occ_done: low, high after window, cleared"},
            done_early[domain] == 0 && done_late[domain] == 0 && done_order[domain] == 0
            && done_stuck[domain] == 0, detail);
    end

    $sformat(detail, "(%0d dropped while scan_se low)", done_drops);
    check("test_occ_done held until scan_se rises", done_drops == 0, detail);
    $sformat(detail, "(%0d glitches, shortest phase dsp %0.3f ns, rx %0.3f ns, limit %0.0f %% of period)",
             glitches, dsp_phase_min, rx_phase_min, GLITCH * 100.0);
    check("no glitch at hand-over in either phase", glitches == 0, detail);

    if (failures == 0) $display("CLKCTL PASS");
    else $display("CLKCTL FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("check  watchdog at 200 us                                   FAIL");
    $display("CLKCTL FAIL");
    $finish;
  end

endmodule
