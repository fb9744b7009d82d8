// ------------------------------------------------------------------
// rlm_mbist_tb.sv
// Unit testbench of the memory test and SRAM wrappers
// ------------------------------------------------------------------

`timescale 1ns/1ps

module rlm_mbist_tb;

  localparam real DSP_PERIOD = 8.695;
  localparam real RX_PERIOD  = 16.276;
  localparam int  PORTS      = 10;

  // Longest engine: two March C- passes over 512 words
  localparam int  TEST_CYCLES = 20 * 512 + 5;

  logic dsp_clk   = 1'b0;
  logic rx_clk    = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_rx_n  = 1'b0;
  logic bist_start_pin = 1'b0;

  logic dsp_rst_async_n;
  logic dsp_rst_sync_n;
  logic rx_rst_async_n;
  logic rx_rst_sync_n;
  logic bist_start;
  logic hold;
  logic bist_run;
  logic bist_done;
  logic bist_fail;

  logic [7:0] memory_done;
  logic [7:0] memory_fail;

  // Functional drive, shared by the single-port wrappers
  logic        enable = 1'b0;
  logic        write  = 1'b0;
  logic [8:0]  addr   = '0;
  logic [47:0] wdata  = '0;
  logic [47:0] acc0_rdata;
  logic [47:0] acc1_rdata;
  logic [31:0] est0_rdata;
  logic [31:0] est1_rdata;
  logic [31:0] coef_rdata;
  logic [15:0] ivar_rdata;
  logic [15:0] bler_rdata;

  logic        write_a = 1'b0;
  logic [7:0]  addr_a  = '0;
  logic [31:0] wdata_a = '0;
  logic        read_b  = 1'b0;
  logic [7:0]  addr_b  = '0;
  logic [31:0] rdata_b;

  int errors = 0;

  always #(DSP_PERIOD / 2.0) dsp_clk = !dsp_clk;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;

  // ---------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------
  rlm_reset_sync u_rst_dsp_sync (
    .clk         (dsp_clk),
    .rst_n       (rst_dsp_n),
    .test_mode   (1'b0),
    .rst_async_n (dsp_rst_async_n),
    .rst_sync_n  (dsp_rst_sync_n)
  );

  rlm_reset_sync u_rst_rx_sync (
    .clk         (rx_clk),
    .rst_n       (rst_rx_n),
    .test_mode   (1'b0),
    .rst_async_n (rx_rst_async_n),
    .rst_sync_n  (rx_rst_sync_n)
  );

  rlm_sync #(
    .RESET_VALUE (1'b1)
  ) u_bist_start_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_async_n),
    .d     (bist_start_pin),
    .q     (bist_start)
  );

  rlm_mbist u_mbist (
    .clk         (dsp_clk),
    .rst_n       (dsp_rst_sync_n),
    .bist_start  (bist_start),
    .memory_done (memory_done),
    .memory_fail (memory_fail),
    .hold        (hold),
    .bist_run    (bist_run),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  rlm_sram_dp u_xbuf_ram (
    .clk_a        (rx_clk),
    .write_a      (write_a),
    .addr_a       (addr_a),
    .wdata_a      (wdata_a),
    .clk_b        (dsp_clk),
    .rst_b_sync_n (dsp_rst_sync_n),
    .read_b       (read_b),
    .addr_b       (addr_b),
    .rdata_b      (rdata_b),
    .bist_run     (bist_run),
    .bist_done    (memory_done[0]),
    .bist_fail    (memory_fail[0])
  );

  rlm_sram_sp #(.WORDS(256), .BITS(48)) u_acc0_ram (
    .clk        (dsp_clk),
    .rst_sync_n (dsp_rst_sync_n),
    .enable     (enable),
    .write      (write),
    .addr       (addr[7:0]),
    .wdata      (wdata),
    .rdata      (acc0_rdata),
    .bist_run   (bist_run),
    .bist_done  (memory_done[1]),
    .bist_fail  (memory_fail[1])
  );

  rlm_sram_sp #(.WORDS(256), .BITS(48)) u_acc1_ram (
    .clk        (dsp_clk),
    .rst_sync_n (dsp_rst_sync_n),
    .enable     (enable),
    .write      (write),
    .addr       (addr[7:0]),
    .wdata      (wdata),
    .rdata      (acc1_rdata),
    .bist_run   (bist_run),
    .bist_done  (memory_done[2]),
    .bist_fail  (memory_fail[2])
  );

  rlm_sram_sp #(.WORDS(512), .BITS(32)) u_est0_ram (
    .clk        (dsp_clk),
    .rst_sync_n (dsp_rst_sync_n),
    .enable     (enable),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata[31:0]),
    .rdata      (est0_rdata),
    .bist_run   (bist_run),
    .bist_done  (memory_done[3]),
    .bist_fail  (memory_fail[3])
  );

  rlm_sram_sp #(.WORDS(512), .BITS(32)) u_est1_ram (
    .clk        (dsp_clk),
    .rst_sync_n (dsp_rst_sync_n),
    .enable     (enable),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata[31:0]),
    .rdata      (est1_rdata),
    .bist_run   (bist_run),
    .bist_done  (memory_done[4]),
    .bist_fail  (memory_fail[4])
  );

  rlm_sram_sp #(.WORDS(256), .BITS(32)) u_coef_ram (
    .clk        (dsp_clk),
    .rst_sync_n (dsp_rst_sync_n),
    .enable     (enable),
    .write      (write),
    .addr       (addr[7:0]),
    .wdata      (wdata[31:0]),
    .rdata      (coef_rdata),
    .bist_run   (bist_run),
    .bist_done  (memory_done[5]),
    .bist_fail  (memory_fail[5])
  );

  rlm_sram_sp #(.WORDS(256), .BITS(16)) u_ivar_ram (
    .clk        (dsp_clk),
    .rst_sync_n (dsp_rst_sync_n),
    .enable     (enable),
    .write      (write),
    .addr       (addr[7:0]),
    .wdata      (wdata[15:0]),
    .rdata      (ivar_rdata),
    .bist_run   (bist_run),
    .bist_done  (memory_done[6]),
    .bist_fail  (memory_fail[6])
  );

  rlm_sram_sp #(.WORDS(256), .BITS(16)) u_bler_ram (
    .clk        (dsp_clk),
    .rst_sync_n (dsp_rst_sync_n),
    .enable     (enable),
    .write      (write),
    .addr       (addr[7:0]),
    .wdata      (wdata[15:0]),
    .rdata      (bler_rdata),
    .bist_run   (bist_run),
    .bist_done  (memory_done[7]),
    .bist_fail  (memory_fail[7])
  );

  // ---------------------------------------------------------------
  // BIST_EN rule at every macro port
  // ---------------------------------------------------------------
  // No read or write in the cycle before or after a BIST_EN change.
  // Port A's functional enable is sampled in dsp_clk, which is stricter
  // than its own clock. A reset may break the rule and is left out.
  logic [PORTS-1:0] bist_en_pin;
  logic [PORTS-1:0] men_pin;
  logic [PORTS-1:0] bist_men_pin;

  assign bist_en_pin  = {u_xbuf_ram.u_macro.A_BIST_EN,
                         u_xbuf_ram.u_macro.B_BIST_EN,
                         u_acc0_ram.gen_256x48.u_macro.A_BIST_EN,
                         u_acc1_ram.gen_256x48.u_macro.A_BIST_EN,
                         u_est0_ram.gen_512x32.u_macro.A_BIST_EN,
                         u_est1_ram.gen_512x32.u_macro.A_BIST_EN,
                         u_coef_ram.gen_256x32.u_macro.A_BIST_EN,
                         u_ivar_ram.gen_256x16.u_macro.A_BIST_EN,
                         u_bler_ram.gen_256x16.u_macro.A_BIST_EN,
                         1'b0};
  assign men_pin      = {u_xbuf_ram.u_macro.A_MEN,
                         u_xbuf_ram.u_macro.B_MEN,
                         u_acc0_ram.gen_256x48.u_macro.A_MEN,
                         u_acc1_ram.gen_256x48.u_macro.A_MEN,
                         u_est0_ram.gen_512x32.u_macro.A_MEN,
                         u_est1_ram.gen_512x32.u_macro.A_MEN,
                         u_coef_ram.gen_256x32.u_macro.A_MEN,
                         u_ivar_ram.gen_256x16.u_macro.A_MEN,
                         u_bler_ram.gen_256x16.u_macro.A_MEN,
                         1'b0};
  assign bist_men_pin = {u_xbuf_ram.u_macro.A_BIST_MEN,
                         u_xbuf_ram.u_macro.B_BIST_MEN,
                         u_acc0_ram.gen_256x48.u_macro.A_BIST_MEN,
                         u_acc1_ram.gen_256x48.u_macro.A_BIST_MEN,
                         u_est0_ram.gen_512x32.u_macro.A_BIST_MEN,
                         u_est1_ram.gen_512x32.u_macro.A_BIST_MEN,
                         u_coef_ram.gen_256x32.u_macro.A_BIST_MEN,
                         u_ivar_ram.gen_256x16.u_macro.A_BIST_MEN,
                         u_bler_ram.gen_256x16.u_macro.A_BIST_MEN,
                         1'b0};

  logic [PORTS-1:0] previous_en     = '0;
  logic [PORTS-1:0] previous_access = '0;
  logic             previous_reset  = 1'b0;
  int               en_changes      = 0;

  always @(posedge dsp_clk) begin
    logic [PORTS-1:0] access;
    access = men_pin | bist_men_pin;
    for (int i = 0; i < PORTS; i++) begin
      if (bist_en_pin[i] !== previous_en[i]) begin
        en_changes++;
        if ((access[i] || previous_access[i]) && dsp_rst_sync_n && previous_reset) begin
          $display("ERROR %0t memory enabled around a BIST_EN change at port %0d", $time, i);
          errors++;
        end
      end
    end
    previous_en     <= bist_en_pin;
    previous_access <= access;
    previous_reset  <= dsp_rst_sync_n;
  end

  // ---------------------------------------------------------------
  // Controller sequence monitor
  // ---------------------------------------------------------------
  int cycle = 0;
  int hold_rise_cycle;
  int run_rise_cycle;
  int run_fall_cycle;
  int run_rises = 0;
  logic hold_seen = 1'b0;
  logic run_seen  = 1'b0;

  always @(posedge dsp_clk) begin
    if (hold && !hold_seen) begin
      hold_rise_cycle = cycle;
    end
    if (bist_run && !run_seen) begin
      run_rise_cycle = cycle;
      run_rises++;
      if (cycle - hold_rise_cycle != 16) begin
        $display("ERROR %0t bist_run rose %0d cycles after hold", $time, cycle - hold_rise_cycle);
        errors++;
      end
    end
    if (!bist_run && run_seen && dsp_rst_sync_n) begin
      run_fall_cycle = cycle;
    end
    if (!hold && hold_seen && dsp_rst_sync_n) begin
      if (cycle - run_fall_cycle != 4) begin
        $display("ERROR %0t hold fell %0d cycles after bist_run", $time, cycle - run_fall_cycle);
        errors++;
      end
      if (!bist_done) begin
        $display("ERROR %0t bist_done not set when hold fell", $time);
        errors++;
      end
    end
    if (dsp_rst_sync_n === 1'b1 && (^{hold, bist_run, bist_done, bist_fail, memory_done, memory_fail} === 1'bx)) begin
      $display("ERROR %0t unknown control output after reset", $time);
      errors++;
    end
    if (hold && bist_done) begin
      $display("ERROR %0t bist_done high during a test", $time);
      errors++;
    end
    if (hold && write_a) begin
      $display("ERROR %0t port A written during the flush", $time);
      errors++;
    end
    hold_seen <= hold;
    run_seen  <= bist_run;
    cycle++;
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

  function automatic logic [47:0] pattern(input logic [8:0] address, input logic [7:0] salt);
    logic [7:0] low;
    low = address[7:0] ^ salt;
    return {low, ~low, low + 8'd1, {7'd0, address[8]} ^ salt, low ^ 8'h3C, ~salt};
  endfunction

  logic [8:0] addresses [8] = '{9'h000, 9'h001, 9'h155, 9'h0AA, 9'h1FE, 9'h0FF, 9'h17F, 9'h080};

  // Write eight words into every single-port wrapper and read them back
  // one a cycle, with data due on the second edge after the address.
  // Stimulus changes on falling edges, as from flops of the same clock.
  task automatic single_port_access(input logic [7:0] salt);
    logic [47:0] expected;
    for (int i = 0; i < 8; i++) begin
      @(negedge dsp_clk);
      enable = 1'b1;
      write = 1'b1;
      addr = addresses[i];
      wdata = pattern(addresses[i], salt);
    end
    for (int i = 0; i < 10; i++) begin
      @(negedge dsp_clk);
      enable = (i < 8);
      write = 1'b0;
      addr = addresses[i % 8];
      if (i >= 2) begin
        expected = pattern(addresses[i - 2], salt);
        check(acc0_rdata == expected, $sformatf("acc0 read %h, expected %h", acc0_rdata, expected));
        check(acc1_rdata == expected, $sformatf("acc1 read %h, expected %h", acc1_rdata, expected));
        check(est0_rdata == expected[31:0], $sformatf("est0 read %h", est0_rdata));
        check(est1_rdata == expected[31:0], $sformatf("est1 read %h", est1_rdata));
        check(coef_rdata == expected[31:0], $sformatf("coef read %h", coef_rdata));
        check(ivar_rdata == expected[15:0], $sformatf("ivar read %h", ivar_rdata));
        check(bler_rdata == expected[15:0], $sformatf("bler read %h", bler_rdata));
      end
    end
    @(negedge dsp_clk);
    enable = 1'b0;
  endtask

  // A test leaves the checkerboard of value 0 in the single-port macros,
  // odd bits set at even addresses, and the inverted address in every
  // byte of the two-port macro
  task automatic background_check();
    logic [47:0] expected;
    for (int i = 0; i < 10; i++) begin
      @(negedge dsp_clk);
      enable = (i < 8);
      write  = 1'b0;
      addr   = addresses[i % 8];
      read_b = (i < 8);
      addr_b = addresses[i % 8][7:0];
      if (i >= 2) begin
        expected = addresses[i - 2][0] ? {24{2'b01}} : {24{2'b10}};
        check(acc0_rdata == expected, $sformatf("acc0 background %h", acc0_rdata));
        check(est0_rdata == expected[31:0], $sformatf("est0 background %h", est0_rdata));
        check(coef_rdata == expected[31:0], $sformatf("coef background %h", coef_rdata));
        check(bler_rdata == expected[15:0], $sformatf("bler background %h", bler_rdata));
        check(rdata_b == ~{4{addresses[i - 2][7:0]}}, $sformatf("xbuf background %h", rdata_b));
      end
    end
    @(negedge dsp_clk);
    enable = 1'b0;
    read_b = 1'b0;
  endtask

  // Write through port A in rx_clk, read through port B in dsp_clk
  task automatic two_port_access(input logic [7:0] salt);
    logic [47:0] expected;
    for (int i = 0; i < 8; i++) begin
      @(negedge rx_clk);
      expected = pattern(addresses[i], salt);
      write_a = 1'b1;
      addr_a = addresses[i][7:0];
      wdata_a = expected[47:16];
    end
    @(negedge rx_clk);
    write_a = 1'b0;
    repeat (2) @(negedge dsp_clk);
    for (int i = 0; i < 10; i++) begin
      @(negedge dsp_clk);
      read_b = (i < 8);
      addr_b = addresses[i % 8][7:0];
      if (i >= 2) begin
        expected = pattern(addresses[i - 2], salt);
        check(rdata_b == expected[47:16], $sformatf("xbuf read %h, expected %h", rdata_b, expected[47:16]));
      end
    end
    @(negedge dsp_clk);
    read_b = 1'b0;
  endtask

  // One memory test from a start pulse on the pin
  task automatic start_pulse();
    @(negedge dsp_clk);
    bist_start_pin = 1'b1;
    repeat (3) @(negedge dsp_clk);
    bist_start_pin = 1'b0;
  endtask

  // Functional reads and writes on every port but the flushed port A,
  // which the wrappers must keep away from the macros during a test
  logic traffic = 1'b0;

  always @(negedge dsp_clk) begin
    if (traffic) begin
      enable = 1'b1;
      write  = !write;
      addr   = addr + 9'd37;
      wdata  = ~wdata;
      read_b = 1'b1;
      addr_b = addr_b + 8'd11;
    end
  end

  task automatic memory_test(input logic [7:0] expected_fail, input logic restart);
    int waited;
    traffic = restart;
    start_pulse();
    waited = 0;
    while (!hold && waited < 10) begin
      @(negedge dsp_clk);
      waited++;
    end
    check(hold, "memory test did not start");
    check(!bist_done && !bist_fail, "bist_done or bist_fail not cleared at the start");

    // A second start while the test runs is ignored
    if (restart) begin
      repeat (100) @(negedge dsp_clk);
      start_pulse();
    end

    waited = 0;
    while (!bist_done && waited < TEST_CYCLES + 100) begin
      @(negedge dsp_clk);
      waited++;
    end
    check(bist_done, "memory test did not finish");
    traffic = 1'b0;
    enable  = 1'b0;
    read_b  = 1'b0;
    check(run_fall_cycle - run_rise_cycle == TEST_CYCLES,
          $sformatf("engines ran %0d cycles", run_fall_cycle - run_rise_cycle));
    check(bist_fail == (expected_fail != 0), $sformatf("bist_fail %0b", bist_fail));
    check(memory_fail == expected_fail, $sformatf("wrapper fails %08b, expected %08b", memory_fail, expected_fail));
    repeat (3) @(negedge dsp_clk);
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    repeat (4) @(negedge dsp_clk);
    rst_dsp_n = 1'b1;
    rst_rx_n  = 1'b1;
    repeat (4) @(negedge dsp_clk);
    en_changes = 0;
    check(!bist_done && !bist_fail && !hold && !bist_run, "controller outputs after reset");

    // Functional access before any test
    single_port_access(8'h11);
    two_port_access(8'h22);

    // Good memories, with traffic and a second start while running
    memory_test(8'b0000_0000, 1'b1);
    check(run_rises == 1, "second start was not ignored");
    check(en_changes == 2 * (PORTS - 1), $sformatf("%0d BIST_EN changes", en_changes));

    background_check();

    // Functional access after the test
    single_port_access(8'h33);
    two_port_access(8'h44);

    // A stuck data bit in every memory, both polarities, even and odd bits
    force u_xbuf_ram.dout_b[5]  = 1'b1;
    force u_acc0_ram.dout[0]    = 1'b0;
    force u_acc1_ram.dout[47]   = 1'b1;
    force u_est0_ram.dout[16]   = 1'b0;
    force u_est1_ram.dout[31]   = 1'b1;
    force u_coef_ram.dout[2]    = 1'b1;
    force u_ivar_ram.dout[9]    = 1'b0;
    force u_bler_ram.dout[14]   = 1'b1;
    memory_test(8'b1111_1111, 1'b0);
    check(bist_done && bist_fail, "bist_done or bist_fail not held after the test");
    release u_xbuf_ram.dout_b[5];
    release u_acc0_ram.dout[0];
    release u_acc1_ram.dout[47];
    release u_est0_ram.dout[16];
    release u_est1_ram.dout[31];
    release u_coef_ram.dout[2];
    release u_ivar_ram.dout[9];
    release u_bler_ram.dout[14];

    // Adjacent bits bridged in the write path of one macro: solid
    // backgrounds cannot see it, the checkerboard can
    force u_ivar_ram.gen_256x16.u_macro.i_SRAM_1P_behavioral_bm_bist.DIN_MUX[1] = u_ivar_ram.gen_256x16.u_macro.A_BIST_DIN[0];
    memory_test(8'b0100_0000, 1'b0);
    release u_ivar_ram.gen_256x16.u_macro.i_SRAM_1P_behavioral_bm_bist.DIN_MUX[1];

    // A stuck address line of port A in the two-port macro alone
    force u_xbuf_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[3] = 1'b0;
    memory_test(8'b0000_0001, 1'b0);
    release u_xbuf_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[3];

    // Two address lines of port A swapped: each port alone passes March
    // C-, so only the pass from port A to port B can find it
    force u_xbuf_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[3] = u_xbuf_ram.u_macro.A_BIST_ADDR[4];
    force u_xbuf_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[4] = u_xbuf_ram.u_macro.A_BIST_ADDR[3];
    memory_test(8'b0000_0001, 1'b0);
    release u_xbuf_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[3];
    release u_xbuf_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[4];

    // A dsp reset in mid-test aborts it, and the next test passes
    start_pulse();
    repeat (2000) @(negedge dsp_clk);
    check(bist_run, "test not running before the reset");
    rst_dsp_n = 1'b0;
    repeat (3) @(negedge dsp_clk);
    check(!hold && !bist_run && !bist_done && !bist_fail, "controller not reset");
    check(memory_done == 8'd0 && memory_fail == 8'd0, "wrappers not reset");
    rst_dsp_n = 1'b1;
    repeat (4) @(negedge dsp_clk);
    memory_test(8'b0000_0000, 1'b0);
    single_port_access(8'h55);
    two_port_access(8'h66);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
