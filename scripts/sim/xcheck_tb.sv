// ------------------------------------------------------------------
// xcheck_tb.sv
// Four-state check of the control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/100fs

module xcheck_tb;

  localparam real DSP_PERIOD  = 8.695;
  localparam real RX_PERIOD   = 16.276;
  localparam real APB_PERIOD  = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  DSP_CYCLES  = 600;
  localparam int  OUTPUTS     = 15;

  logic        dsp_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         elem_ready;
  wire         ind_valid;
  wire  [63:0] ind_data;
  wire  [7:0]  scan_so;
  wire         test_occ_done;
  wire         bist_done;
  wire         bist_fail;

  always #(DSP_PERIOD / 2.0) dsp_clk = !dsp_clk;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  always #(APB_PERIOD / 2.0) apb_clk = !apb_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;

  rlm dut (
    .elem_valid     (1'b0),
    .elem_ready     (elem_ready),
    .elem_data      (32'd0),
    .elem_symbol    (8'd0),
    .elem_subcarrier(8'd0),
    .ind_valid      (ind_valid),
    .ind_ready      (1'b1),
    .ind_data       (ind_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .dsp_clk        (dsp_clk),
    .rx_clk         (rx_clk),
    .apb_clk        (apb_clk),
    .scan_clk       (scan_clk),
    .rst_dsp_n      (rst_n),
    .rst_rx_n       (rst_n),
    .rst_apb_n      (rst_n),
    .scan_se        (1'b0),
    .scan_si        (8'd0),
    .scan_so        (scan_so),
    .test_mode      (1'b0),
    .test_occ_sel   (1'b0),
    .test_occ_done  (test_occ_done),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ================================================================
  // Unknown values on the control outputs
  // ================================================================

  wire [OUTPUTS-1:0] control = {elem_ready, ind_valid, apb_pready, apb_pslverr, test_occ_done,
                                bist_done, bist_fail, scan_so};
  string names [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    unknown_count [OUTPUTS];
  logic  checking = 1'b0;

  initial begin
    names[14] = "elem_ready";
    names[13] = "ind_valid";
    names[12] = "apb_pready";
    names[11] = "apb_pslverr";
    names[10] = "test_occ_done";
    names[9]  = "bist_done";
    names[8]  = "bist_fail";
    for (int bit_index = 0; bit_index < 8; bit_index++) names[bit_index] = $sformatf("scan_so[%0d]", bit_index);
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      first_unknown[bit_index] = -1.0;
      unknown_count[bit_index] = 0;
    end
  end

  task automatic sample;
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
        if (unknown_count[bit_index] == 0) first_unknown[bit_index] = $realtime;
        unknown_count[bit_index]++;
      end
    end
  endtask

  always @(control) if (checking) #0 sample();
  always @(negedge dsp_clk) if (checking) sample();
  always @(negedge rx_clk) if (checking) sample();
  always @(negedge apb_clk) if (checking) sample();

  // ================================================================
  // APB reads with known values
  // ================================================================

  int apb_timeouts = 0;

  task automatic apb_read(input logic [11:0] address);
    int cycles;
    @(negedge apb_clk);
    apb_psel  = 1'b1;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 200);
    if (apb_pready !== 1'b1) apb_timeouts++;
    $display("  read 0x%03h: prdata %h, pslverr %b, %0d cycles", address, apb_prdata, apb_pslverr, cycles);
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  int failures = 0;

  initial begin
    real reset_end;
    string detail;

    #200 rst_n = 1'b1;
    reset_end = $realtime;
    checking = 1'b1;
    sample();

    // Registers of each domain and one unmapped word
    repeat (20) @(posedge apb_clk);
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h044);
    apb_read(12'h050);
    apb_read(12'hffc);
    while ($realtime < reset_end + DSP_CYCLES * DSP_PERIOD) @(posedge dsp_clk);
    checking = 1'b0;

    $display("checked for %0d dsp_clk cycles from the end of reset", DSP_CYCLES);
    for (int bit_index = OUTPUTS - 1; bit_index >= 0; bit_index--) begin
      if (unknown_count[bit_index] == 0) begin
        detail = "";
      end else begin
        $sformat(detail, "(unknown %0d times, first at %0.3f ns)", unknown_count[bit_index],
                 first_unknown[bit_index]);
      end
      $display("check  %-16s known after reset   %s  %s", names[bit_index],
               unknown_count[bit_index] == 0 ? "pass" : "FAIL", detail);
      if (unknown_count[bit_index] != 0) failures++;
    end
    $sformat(detail, "(%0d reads without pready)", apb_timeouts);
    $display("check  APB reads completed                 %s  %s", apb_timeouts == 0 ? "pass" : "FAIL", detail);
    if (apb_timeouts != 0) failures++;

    if (failures == 0) $display("SIM-XCHECK PASS");
    else $display("SIM-XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("check  watchdog at 100 us                  FAIL");
    $display("SIM-XCHECK FAIL");
    $finish;
  end

endmodule
