// ------------------------------------------------------------------
// scan_tb.sv
// Shift of a pattern through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/100fs

module scan_tb;

  `include "chains.svh"

  localparam real DSP_PERIOD  = 8.695;
  localparam real RX_PERIOD   = 16.276;
  localparam real APB_PERIOD  = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  EXTRA       = 100;
  localparam int  CYCLES      = CHAIN_MAX + EXTRA;

  logic       dsp_clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic       apb_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [7:0] scan_si = 8'd0;
  wire  [7:0] scan_so;

  always #(DSP_PERIOD / 2.0) dsp_clk = !dsp_clk;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  always #(APB_PERIOD / 2.0) apb_clk = !apb_clk;

  // Shift mode throughout, resets released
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
    .rst_dsp_n      (1'b1),
    .rst_rx_n       (1'b1),
    .rst_apb_n      (1'b1),
    .scan_se        (1'b1),
    .scan_si        (scan_si),
    .scan_so        (scan_so),
    .test_mode      (1'b1),
    .test_occ_sel   (1'b0),
    .test_occ_done  (),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      ()
  );

  // Pattern in and values out, per cycle
  logic [7:0] pattern [0:CYCLES-1];
  logic [7:0] observed [0:CYCLES-1];
  logic [31:0] lfsr = 32'hACE1_2468;

  initial begin
    int failures;
    failures = 0;

    // scan_so is read and scan_si changed a quarter period before each rising edge
    #(SCAN_PERIOD / 4.0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      observed[cycle] = scan_so;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[cycle] = lfsr[7:0] ^ lfsr[15:8];
      scan_si = pattern[cycle];
      #(SCAN_PERIOD / 4.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
    end

    // scan_so at cycle t must be scan_si of cycle t - length
    for (int chain = 0; chain < 8; chain++) begin
      int length;
      int wrong;
      int unknown;
      int first_wrong;
      length = chain_length(chain);
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      if (length == 0) begin
        $display("check  chain %0d  not traced, not shifted                            FAIL", chain);
        failures++;
        continue;
      end
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (observed[cycle][chain] !== 1'b0 && observed[cycle][chain] !== 1'b1) begin
          unknown++;
        end else if (observed[cycle][chain] != (pattern[cycle - length][chain] ^ chain_inverted(chain))) begin
          wrong++;
          if (first_wrong < 0) first_wrong = cycle;
        end
      end
      $display("check  chain %0d  %-4s length %5d  %4d bits out, %0d wrong, %0d unknown   %s",
               chain, chain_domain(chain), length, CYCLES - length, wrong, unknown,
               wrong == 0 && unknown == 0 ? "pass" : "FAIL");
      if (wrong != 0 || unknown != 0) failures++;
    end
    if (CHAIN_FAILURES != 0) begin
      $display("check  trace of the chains from the netlist                       FAIL");
      failures++;
    end

    if (failures == 0) $display("SIM-SCAN PASS");
    else $display("SIM-SCAN FAIL");
    $finish;
  end

endmodule
