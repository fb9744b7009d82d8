// ------------------------------------------------------------------
// rlm_test_tb.sv
// Testbench of rlm in test mode
// ------------------------------------------------------------------

module rlm_test_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------
  localparam real RX_PERIOD   = 16.276;
  localparam real APB_PERIOD  = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real DRIVE_SKEW  = 1.0;
  localparam real WATCHDOG_NS = 200_000.0;

  localparam int DSP = 0;
  localparam int RX  = 1;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_CELL         = 12'h010;
  localparam logic [11:0] ADDR_RESYNC_COUNT = 12'h048;
  localparam logic [11:0] ADDR_SHORT_COUNT  = 12'h050;
  localparam logic [11:0] ADDR_STRAY_COUNT  = 12'h054;
  localparam logic [11:0] ADDR_GEN          = 12'h058;
  localparam logic [31:0] ID_VALUE          = 32'h524C_4D01;

  // Limits
  localparam int APB_WAIT_LIMIT = 4096;
  localparam int STATUS_POLLS   = 64;
  localparam int READY_LIMIT    = 256;

  // Fast clock edges from a scan_se edge: the window opens on the third
  // after the fall, pulses on the fourth and fifth, and test_occ_done
  // rises on the sixth and falls on the third after the rise.
  localparam int DONE_EDGE  = 6;
  localparam int CLEAR_EDGE = 3;

  // A request to a dsp or rx agent is synchronized by two flops and
  // acknowledged on the third edge, so one window of two pulses leaves
  // it unacknowledged and a second one acknowledges it.
  localparam int QUIET_PULSES = 4;
  localparam int ACK_PULSES   = 3;

  // ---------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------
  logic        dsp_clk         = 1'b0;
  logic        rx_clk          = 1'b0;
  logic        apb_clk         = 1'b0;
  logic        scan_clk        = 1'b0;
  logic        rst_dsp_n       = 1'b1;
  logic        rst_rx_n        = 1'b1;
  logic        rst_apb_n       = 1'b1;
  logic        elem_valid      = 1'b0;
  logic        elem_ready;
  logic [31:0] elem_data       = '0;
  logic [7:0]  elem_symbol     = '0;
  logic [7:0]  elem_subcarrier = '0;
  logic        ind_valid;
  logic        ind_ready       = 1'b1;
  logic [63:0] ind_data;
  logic        apb_psel        = 1'b0;
  logic        apb_penable     = 1'b0;
  logic        apb_pwrite      = 1'b0;
  logic [11:0] apb_paddr       = '0;
  logic [31:0] apb_pwdata      = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_se         = 1'b0;
  logic [7:0]  scan_si         = '0;
  logic [7:0]  scan_so;
  logic        test_mode       = 1'b0;
  logic        test_occ_sel    = 1'b0;
  logic        test_occ_done;
  logic        bist_start      = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  rlm dut (
    .elem_valid      (elem_valid),
    .elem_ready      (elem_ready),
    .elem_data       (elem_data),
    .elem_symbol     (elem_symbol),
    .elem_subcarrier (elem_subcarrier),
    .ind_valid       (ind_valid),
    .ind_ready       (ind_ready),
    .ind_data        (ind_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .dsp_clk         (dsp_clk),
    .rx_clk          (rx_clk),
    .apb_clk         (apb_clk),
    .scan_clk        (scan_clk),
    .rst_dsp_n       (rst_dsp_n),
    .rst_rx_n        (rst_rx_n),
    .rst_apb_n       (rst_apb_n),
    .scan_se         (scan_se),
    .scan_si         (scan_si),
    .scan_so         (scan_so),
    .test_mode       (test_mode),
    .test_occ_sel    (test_occ_sel),
    .test_occ_done   (test_occ_done),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  real dsp_period = 8.695;
  real dsp_high   = 4.347;
  real apb_rise   = -1.0;
  int  se_phase   = 0;

  initial begin
    #0.9;
    forever begin
      dsp_clk = 1'b1;
      #(dsp_high);
      dsp_clk = 1'b0;
      #(dsp_period - dsp_high);
    end
  end

  initial begin
    #3.1;
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  initial begin
    #5.7;
    forever begin
      apb_clk  = 1'b1;
      apb_rise = $realtime;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  task automatic rx_step();
    @(posedge rx_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic dsp_step();
    @(posedge dsp_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic apb_step();
    @(posedge apb_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic align_apb();
    real offset;
    offset = $realtime - apb_rise - DRIVE_SKEW;
    if (offset < -0.0005 || offset > 0.0005) apb_step();
  endtask

  task automatic fast_edge(input int domain);
    if (domain == DSP) begin
      @(posedge dsp_clk);
    end else begin
      @(posedge rx_clk);
    end
  endtask

  function automatic real fast_period(input int domain);
    return domain == DSP ? dsp_period : RX_PERIOD;
  endfunction

  function automatic string domain_name(input int domain);
    return domain == DSP ? "dsp" : "rx";
  endfunction

  // scan_clk rises half a period after the call and falls at its end,
  // so inputs driven between pulses change while it is low.
  task automatic scan_pulse();
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------
  bit    failed = 1'b0;
  string step   = "initial reset";

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (%s, at %0.3f ns)", reason, step, $realtime);
      $finish;
    end
    forever #1000.0;
  endtask

  // ---------------------------------------------------------------
  // APB3 master on apb_clk
  // ---------------------------------------------------------------
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    bit done;
    align_apb();
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? write_data : 32'h0;
    apb_step();
    apb_penable <= 1'b1;

    waited = 0;
    done   = 1'b0;
    while (!done) begin
      @(negedge apb_clk);
      if (apb_pready) begin
        done      = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr;
      end else begin
        waited++;
        if (waited > APB_WAIT_LIMIT) fail($sformatf("APB access to 0x%03h not ended", address));
      end
      apb_step();
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    apb_access(address, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
    if ((data & mask) != value) begin
      fail($sformatf("APB read of 0x%03h: 0x%08h under mask 0x%08h, expected 0x%08h", address, data & mask, mask, value));
    end
  endtask

  // STATUS shows neither domain in reset nor a memory test
  task automatic wait_status_clear();
    logic [31:0] data;
    bit          error;
    for (int poll = 0; poll <= STATUS_POLLS; poll++) begin
      apb_access(ADDR_STATUS, 1'b0, 32'h0, data, error);
      if (!error && data[2:0] == 3'b000) return;
    end
    fail($sformatf("STATUS still 0x%08h", data));
  endtask

  // ---------------------------------------------------------------
  // APB3 master on scan_clk
  // ---------------------------------------------------------------
  // In test mode the apb root is scan_clk, and with scan_se low no
  // other root sees it.
  task automatic scan_setup(input logic [11:0] address, input bit write, input logic [31:0] write_data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : 32'h0;
    scan_pulse();
    apb_penable = 1'b1;
  endtask

  task automatic scan_finish(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    int waited;
    waited = 0;
    while (!apb_pready) begin
      scan_pulse();
      waited++;
      if (waited > 16) fail($sformatf("APB access to 0x%03h on scan_clk not ended", address));
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    scan_pulse();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic scan_access(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                             output logic [31:0] read_data, output bit error);
    scan_setup(address, write, write_data);
    scan_finish(address, read_data, error);
  endtask

  task automatic scan_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    scan_access(address, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h on scan_clk ended with PSLVERR", address));
    if ((data & mask) != value) begin
      fail($sformatf("APB read of 0x%03h on scan_clk: 0x%08h under mask 0x%08h, expected 0x%08h",
                     address, data & mask, mask, value));
    end
  endtask

  task automatic scan_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit          error;
    scan_access(address, 1'b1, value, ignored, error);
    if (error) fail($sformatf("APB write to 0x%03h on scan_clk ended with PSLVERR", address));
  endtask

  // STATUS bits under a mask, polled while the synchronizers follow
  task automatic scan_wait_status(input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    for (int poll = 0; poll < 4; poll++) begin
      scan_access(ADDR_STATUS, 1'b0, 32'h0, data, error);
      if (!error && (data & mask) == value) return;
    end
    fail($sformatf("STATUS on scan_clk 0x%08h, expected 0x%08h under mask 0x%08h", data, value, mask));
  endtask

  // ---------------------------------------------------------------
  // Capture handshake
  // ---------------------------------------------------------------
  // scan_se changes a quarter period into the high or the low phase of
  // the selected clock, as +se_phase gives.
  task automatic se_change(input int domain, input logic value);
    fast_edge(domain);
    #(fast_period(domain) * (se_phase == 0 ? 0.75 : 0.25));
    scan_se = value;
  endtask

  // From shift with scan_clk held low: one window of the domain, then
  // scan_se stays low so that scan_clk clocks the apb domain alone.
  task automatic capture_window(input int domain);
    string name;
    name = domain_name(domain);
    if (!scan_se) fail("capture window started outside shift");

    // Domain select while in shift
    repeat (4) fast_edge(RX);
    test_occ_sel = (domain == RX);
    repeat (4) fast_edge(RX);
    if (test_occ_done) fail($sformatf("test_occ_done high before the %s window", name));

    se_change(domain, 1'b0);
    for (int edge_count = 1; edge_count <= DONE_EDGE; edge_count++) begin
      fast_edge(domain);
      #(0.5);
      if (test_occ_done != (edge_count == DONE_EDGE)) begin
        fail($sformatf("test_occ_done %0d at %s_clk edge %0d after scan_se fell", test_occ_done, name, edge_count));
      end
    end
    repeat (8) begin
      fast_edge(domain);
      if (!test_occ_done) fail($sformatf("test_occ_done fell in capture after the %s window", name));
    end
  endtask

  // Back to shift, which clears test_occ_done of the selected domain
  task automatic shift_state();
    int    domain;
    bit    was_done;
    string name;
    domain   = test_occ_sel ? RX : DSP;
    name     = domain_name(domain);
    was_done = test_occ_done;
    se_change(domain, 1'b1);
    for (int edge_count = 1; edge_count <= CLEAR_EDGE; edge_count++) begin
      fast_edge(domain);
      #(0.5);
      if (test_occ_done != (was_done && edge_count < CLEAR_EDGE)) begin
        fail($sformatf("test_occ_done %0d at %s_clk edge %0d after scan_se rose", test_occ_done, name, edge_count));
      end
    end
  endtask

  // A register of the domain is read while only capture windows clock
  // the domain. The request waits through a window of the other domain
  // and one of its own, and is acknowledged in a second one of its own.
  // It starts and ends in capture, with scan_se low.
  task automatic counted_read(input int domain, input logic [11:0] address, input logic [31:0] value);
    string       name;
    int          other;
    int          pulses;
    logic [31:0] data;
    bit          error;
    name  = domain_name(domain);
    other = domain == DSP ? RX : DSP;

    scan_setup(address, 1'b0, 32'h0);
    repeat (QUIET_PULSES) begin
      scan_pulse();
      if (apb_pready) fail($sformatf("read of 0x%03h ended with the %s clock stopped", address, name));
    end

    shift_state();
    capture_window(other);
    repeat (QUIET_PULSES) begin
      scan_pulse();
      if (apb_pready) fail($sformatf("read of 0x%03h ended after a %s window", address, domain_name(other)));
    end

    shift_state();
    capture_window(domain);
    repeat (QUIET_PULSES) begin
      scan_pulse();
      if (apb_pready) fail($sformatf("read of 0x%03h ended after one %s window: more than two pulses", address, name));
    end

    shift_state();
    capture_window(domain);
    pulses = 0;
    while (!apb_pready) begin
      scan_pulse();
      pulses++;
      if (pulses > ACK_PULSES) fail($sformatf("read of 0x%03h not ended after two %s windows: fewer than two pulses each", address, name));
    end
    if (pulses != ACK_PULSES) fail($sformatf("read of 0x%03h ended %0d scan_clk pulses after the second %s window, not %0d", address, pulses, name, ACK_PULSES));
    scan_finish(address, data, error);
    if (error) fail($sformatf("read of 0x%03h after the %s windows ended with PSLVERR", address, name));
    if (data != value) fail($sformatf("read of 0x%03h after the %s windows returned 0x%08h, not 0x%08h", address, name, data, value));
  endtask

  // ---------------------------------------------------------------
  // Functional steps
  // ---------------------------------------------------------------
  task automatic wait_elem_ready();
    int waited;
    waited = 0;
    while (!elem_ready) begin
      rx_step();
      waited++;
      if (waited > READY_LIMIT) fail("elem_ready not high");
    end
  endtask

  // One element with subcarrier 200, which ingest drops as stray
  task automatic stray_element();
    int waited;
    wait_elem_ready();
    elem_symbol     <= 8'h00;
    elem_subcarrier <= 8'd200;
    elem_data       <= 32'h0123_4567;
    elem_valid      <= 1'b1;
    waited = 0;
    forever begin
      @(negedge rx_clk);
      if (elem_ready) break;
      waited++;
      if (waited > READY_LIMIT) fail("stray element not taken");
    end
    rx_step();
    elem_valid <= 1'b0;
    repeat (8) rx_step();
  endtask

  task automatic functional_reset();
    rx_step();
    rst_rx_n = 1'b1;
    repeat (2) rx_step();
    dsp_step();
    rst_dsp_n = 1'b1;
    apb_step();
    rst_apb_n = 1'b1;
    wait_status_clear();
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // Both roots are low at the switch: apb_clk in its low phase and
  // scan_clk held, and the capture gates close or open glitch-free.
  task automatic set_test_mode(input logic value);
    @(negedge apb_clk);
    #(DRIVE_SKEW);
    test_mode = value;
  endtask

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------
  initial begin : main
    if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = 8.695;
    if (!$value$plusargs("se_phase=%d", se_phase)) se_phase = 0;
    dsp_high = $floor(dsp_period * 500.0) / 1000.0;
    $display("run test modes: scan_se edges in the %s phase, dsp_clk %0.3f ns", se_phase == 0 ? "low" : "high",
             dsp_period);

    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog");
      end
    join_none

    // Functional start
    #1.0;
    rst_rx_n  = 1'b0;
    rst_dsp_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (16) apb_step();
    functional_reset();
    wait_elem_ready();
    repeat (32) dsp_step();

    // Counters away from their reset values: an rx reset flushes the
    // dsp units once, and a stray element starts a run.
    step = "functional rx reset";
    rx_step();
    rst_rx_n = 1'b0;
    repeat (4) rx_step();
    rst_rx_n = 1'b1;
    wait_status_clear();
    apb_expect(ADDR_RESYNC_COUNT, 32'd1, 32'hFFFF);
    step = "functional stray element";
    stray_element();

    // (r) registers in a row, with local reads between
    step = "functional counter reads";
    apb_expect(ADDR_STRAY_COUNT, 32'd1, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_GEN, 32'd0, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_STRAY_COUNT, 32'd1, 32'hFFFF_FFFF);
    apb_expect(ADDR_SHORT_COUNT, 32'd0, 32'hFFFF_FFFF);

    // Memory test left running, so that STATUS shows it when the apb
    // domain is reset in test mode
    step = "memory test start";
    dsp_step();
    bist_start = 1'b1;
    repeat (4) dsp_step();
    bist_start = 1'b0;
    begin
      logic [31:0] data;
      bit          error;
      int          polls;
      polls = 0;
      forever begin
        apb_access(ADDR_STATUS, 1'b0, 32'h0, data, error);
        if (data[2]) break;
        polls++;
        if (polls > STATUS_POLLS) fail("STATUS does not show the memory test");
      end
    end

    // Capture mode, scan_clk held: only scan_clk pulses clock the apb
    // domain, and the fast domains stand still.
    step = "entry to test mode";
    set_test_mode(1'b1);
    scan_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_001F);
    scan_write(ADDR_CELL, 32'h00AB_0123);
    scan_expect(ADDR_CELL, 32'h00AB_0123, 32'hFFFF_FFFF);

    // apb reset with its root held: the raw port acts alone
    step = "apb reset in test mode";
    #(SCAN_PERIOD / 4.0);
    rst_apb_n = 1'b0;
    #(SCAN_PERIOD / 4.0);
    if (apb_pready) fail("apb_pready high in the apb reset");
    rst_apb_n = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_001F);
    scan_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_001F);
    scan_expect(ADDR_CELL, 32'h0000_0000, 32'hFFFF_FFFF);

    // dsp and rx resets with every root held
    step = "dsp reset in test mode";
    rst_dsp_n = 1'b0;
    #(SCAN_PERIOD / 4.0);
    if (bist_done || ind_valid) fail("bist_done or ind_valid high in the dsp reset");
    scan_wait_status(32'h0000_0002, 32'h0000_0006);
    rst_dsp_n = 1'b1;
    scan_wait_status(32'h0000_0000, 32'h0000_0006);

    step = "rx reset in test mode";
    rst_rx_n = 1'b0;
    #(SCAN_PERIOD / 4.0);
    if (elem_ready) fail("elem_ready high in the rx reset");
    scan_wait_status(32'h0000_0001, 32'h0000_0001);
    rst_rx_n = 1'b1;
    scan_wait_status(32'h0000_0000, 32'h0000_0001);

    // Two pulses per window, in the selected domain alone. Both counters
    // were cleared by the resets above.
    step = "dsp capture windows";
    counted_read(DSP, ADDR_RESYNC_COUNT, 32'd0);
    step = "rx capture windows";
    counted_read(RX, ADDR_STRAY_COUNT, 32'd0);

    // Shift, then every domain reset before the return to func mode
    step = "shift";
    shift_state();
    scan_si = 8'hA5;
    repeat (8) begin
      scan_pulse();
      if (test_occ_done) fail("test_occ_done high in shift");
      scan_si = {scan_si[6:0], scan_si[7]};
    end
    rst_rx_n  = 1'b0;
    rst_dsp_n = 1'b0;
    rst_apb_n = 1'b0;
    #(SCAN_PERIOD / 4.0);
    scan_se = 1'b0;
    step = "return to func mode";
    set_test_mode(1'b0);
    repeat (8) apb_step();
    functional_reset();
    if (test_occ_done) fail("test_occ_done high in func mode after the resets");
    stray_element();
    apb_expect(ADDR_STRAY_COUNT, 32'd1, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_GEN, 32'd0, 32'hFFFF_FFFF);

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
