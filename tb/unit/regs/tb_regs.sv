// ------------------------------------------------------------------
// tb_regs.sv
// Unit testbench of rlm_regs
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_regs;
  import rlm_pkg::*;

  logic        apb_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        dsp_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        dsp_rst_sync_n = 1'b0;
  logic        scan_se = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  cfg_t        cfg;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_busy;
  logic [15:0] short_count = 16'd0;
  logic [15:0] stray_count = 16'd0;
  logic [3:0]  gen = 4'd0;
  logic [15:0] interp_cycles = 16'd2304;
  logic [23:0] freq = 24'hFEDCBA;
  logic [15:0] resync_count = 16'd7;
  logic [15:0] record_count = 16'd1234;
  logic        ctbl_req;
  logic        ctbl_we;
  logic [7:0]  ctbl_addr;
  logic [31:0] ctbl_wdata;
  logic        ctbl_ack;
  logic [31:0] ctbl_rdata;
  logic        btbl_req;
  logic        btbl_we;
  logic [7:0]  btbl_addr;
  logic [15:0] btbl_wdata;
  logic        btbl_ack;
  logic [15:0] btbl_rdata;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;

  always #12500 apb_clk = ~apb_clk;
  always #8138 rx_clk = ~rx_clk;
  initial begin
    #3000;
    forever #4347 dsp_clk = ~dsp_clk;
  end

  rlm_regs dut (.*);

  int errors = 0;

  // ---------------------------------------------------------------
  // Ingest stand-in: takes an apply at a random take point
  // ---------------------------------------------------------------
  cfg_t takes [$];
  logic req_stage0;
  logic req_seen;
  int   take_odds = 20;

  always @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      req_stage0 <= 1'b0;
      req_seen   <= 1'b0;
      cfg_ack    <= 1'b0;
      cfg_busy   <= 1'b0;
    end else begin
      req_stage0 <= cfg_req;
      req_seen   <= req_stage0;
      cfg_busy   <= req_seen || cfg_ack;
      if (req_seen && !cfg_ack && $urandom_range(0, take_odds) == 0) begin
        cfg_ack <= 1'b1;
        takes.push_back(cfg);
      end else if (!req_seen) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Table owners, with a random wait as for a window in progress
  // ---------------------------------------------------------------
  logic [31:0] coef [256];
  logic [15:0] bler [256];
  int          table_wait = 20;
  int          coef_count = 0;
  int          bler_count = 0;
  bit          coef_served = 1'b0;
  bit          bler_served = 1'b0;

  always @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      ctbl_ack    <= 1'b0;
      btbl_ack    <= 1'b0;
      coef_count  = 0;
      bler_count  = 0;
      coef_served = 1'b0;
      bler_served = 1'b0;
    end else begin
      ctbl_ack <= 1'b0;
      btbl_ack <= 1'b0;
      if (ctbl_req && !coef_served) begin
        coef_count++;
      end
      if (!ctbl_req) begin
        coef_served = 1'b0;
        coef_count  = 0;
      end else if (!coef_served && coef_count > table_wait) begin
        coef_served = 1'b1;
        ctbl_ack   <= 1'b1;
        ctbl_rdata <= coef[ctbl_addr];
        if (ctbl_we) begin
          coef[ctbl_addr] = ctbl_wdata;
        end
      end
      if (btbl_req && !bler_served) begin
        bler_count++;
      end
      if (!btbl_req) begin
        bler_served = 1'b0;
        bler_count  = 0;
      end else if (!bler_served && bler_count > table_wait) begin
        bler_served = 1'b1;
        btbl_ack   <= 1'b1;
        btbl_rdata <= bler[btbl_addr];
        if (btbl_we) begin
          bler[btbl_addr] = btbl_wdata;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // APB master, driven on the falling edge
  // ---------------------------------------------------------------
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge apb_clk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    apb(1'b1, addr, wdata, rdata, error);
    if (error) begin
      $display("FAIL write %03h: PSLVERR", addr);
      errors++;
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    apb(1'b0, addr, 32'd0, rdata, error);
    if (error != expect_error || rdata != expected) begin
      $display("FAIL read %03h: %08h error %0d, expected %08h error %0d", addr, rdata, error, expected, expect_error);
      errors++;
    end
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    apb(1'b1, addr, wdata, rdata, error);
    if (!error) begin
      $display("FAIL write %03h: no PSLVERR", addr);
      errors++;
    end
  endtask

  task automatic check_takes(input int count, input cfg_t last, input string what);
    if (takes.size() != count) begin
      $display("FAIL %s: %0d applies taken, expected %0d", what, takes.size(), count);
      errors++;
    end else if (count != 0 && takes[count - 1] != last) begin
      $display("FAIL %s: taken %h, expected %h", what, takes[count - 1], last);
      errors++;
    end
  endtask

  task automatic wait_apply_done();
    logic [31:0] rdata;
    bit          error;
    do begin
      apb(1'b0, 12'h004, 32'd0, rdata, error);
    end while (rdata[0]);
  endtask

  // dsp reset as from rlm_reset_sync: the synchronous copy lags
  task automatic dsp_reset_assert();
    dsp_rst_n = 1'b0;
    repeat (2) @(posedge dsp_clk);
    #100;
    dsp_rst_sync_n = 1'b0;
  endtask

  task automatic dsp_reset_release();
    dsp_rst_n = 1'b1;
    repeat (2) @(posedge dsp_clk);
    #100;
    dsp_rst_sync_n = 1'b1;
  endtask

  task automatic dsp_reset(input int cycles);
    @(negedge dsp_clk);
    dsp_reset_assert();
    repeat (cycles) @(posedge dsp_clk);
    #100;
    dsp_reset_release();
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    cfg_t        applied;
    cfg_t        staged_copy;
    logic [31:0] rdata;
    bit          error;
    int          count;

    foreach (coef[n]) begin
      coef[n] = 32'hDEAD0000 | n;
      bler[n] = 16'hBE00 | 16'(n);
    end

    // Initial resets, apb released first: the default apply, then the
    // applied values again when the rx domain leaves reset
    #100000;
    apb_rst_n = 1'b1;
    #200000;
    rx_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    @(posedge dsp_clk);
    @(posedge dsp_clk);
    #100;
    dsp_rst_sync_n = 1'b1;
    wait_apply_done();
    #500000;
    check_takes(2, CFG_DEFAULT, "initial resets, apb first");

    // Reset values, identity and errors
    read_check(12'h000, 32'h524C4D01, 1'b0);
    read_check(12'h004, 32'h0, 1'b0);
    read_check(12'h008, 32'h0, 1'b0);
    read_check(12'h010, 32'h0, 1'b0);
    read_check(12'h014, 32'h0, 1'b0);
    read_check(12'h018, 32'h00120000, 1'b0);
    read_check(12'h01C, 32'h010A0F64, 1'b0);
    read_check(12'h020, 32'h199A051F, 1'b0);
    read_check(12'h100, 32'h0, 1'b0);
    read_check(12'h00C, 32'h0, 1'b1);
    read_check(12'h024, 32'h0, 1'b1);
    read_check(12'h108, 32'h0, 1'b1);
    read_check(12'hFFC, 32'h0, 1'b1);
    write_error(12'h03C, 32'h1);
    write_ok(12'h000, 32'h12345678);
    write_ok(12'h040, 32'h12345678);
    write_ok(12'h050, 32'h12345678);
    read_check(12'h000, 32'h524C4D01, 1'b0);
    read_check(12'h003, 32'h524C4D01, 1'b0);
    $display("reset values and errors checked");

    // Staged registers and apply
    write_ok(12'h010, 32'hFFDB_FFF7);
    write_ok(12'h014, 32'hFFFF_FFFF);
    write_ok(12'h018, 32'hFFFF_FF05);
    write_ok(12'h01C, 32'h1111_2222);
    write_ok(12'h020, 32'h3333_4444);
    read_check(12'h010, 32'h00DB_01F7, 1'b0);
    read_check(12'h014, 32'h81FF_81FF, 1'b0);
    read_check(12'h018, 32'h007F_0005, 1'b0);
    read_check(12'h01C, 32'h1111_2222, 1'b0);
    read_check(12'h020, 32'h3333_4444, 1'b0);
    applied = '{
      own_pci: 9'h1F7, seq_offset: 8'hDB, n1_pci: 9'h1FF, n1_en: 1'b1, n2_pci: 9'h1FF, n2_en: 1'b1,
      reps: 8'h05, loop_gain: 7'h7F, eesm_scale: 16'h2222, eesm_beta: 16'h1111, qin: 16'h4444, qout: 16'h3333
    };
    if (takes.size() != 2) begin
      $display("FAIL staged write applied without APPLY");
      errors++;
    end
    write_ok(12'h004, 32'h1);
    wait_apply_done();
    check_takes(3, applied, "CTRL.APPLY");

    // APPLY while one is in flight: queued once, copies at its start
    take_odds = 400;
    write_ok(12'h004, 32'h1);
    read_check(12'h004, 32'h1, 1'b0);
    write_ok(12'h010, 32'h0000_0011);
    write_ok(12'h004, 32'h1);
    write_ok(12'h004, 32'h1);
    write_ok(12'h010, 32'h0000_0022);
    write_ok(12'h004, 32'h1);
    take_odds = 10;
    wait_apply_done();
    staged_copy         = applied;
    staged_copy.own_pci = 9'h022;
    staged_copy.seq_offset = 8'h00;
    check_takes(5, staged_copy, "queued APPLY");
    applied = staged_copy;

    // (r) and (d) registers
    @(negedge rx_clk);
    short_count = 16'hA5A5;
    stray_count = 16'h5A5A;
    gen = 4'hC;
    read_check(12'h050, 32'h0000A5A5, 1'b0);
    read_check(12'h054, 32'h00005A5A, 1'b0);
    read_check(12'h058, 32'h0000000C, 1'b0);
    read_check(12'h040, 32'h00000900, 1'b0);
    read_check(12'h044, 32'h00FEDCBA, 1'b0);
    read_check(12'h048, 32'h00000007, 1'b0);
    read_check(12'h04C, 32'h000004D2, 1'b0);
    $display("rx and dsp registers checked");

    // Tables: load, read back, index steps and wraps
    write_ok(12'h100, 32'h0000_00FE);
    write_ok(12'h104, 32'hCAFE_0001);
    write_ok(12'h104, 32'hCAFE_0002);
    write_ok(12'h104, 32'hCAFE_0003);
    read_check(12'h100, 32'h0000_0001, 1'b0);
    write_ok(12'h100, 32'h0000_00FE);
    read_check(12'h104, 32'hCAFE_0001, 1'b0);
    read_check(12'h104, 32'hCAFE_0002, 1'b0);
    read_check(12'h104, 32'hCAFE_0003, 1'b0);
    read_check(12'h104, 32'hDEAD_0001, 1'b0);
    write_ok(12'h100, 32'h0000_0110);
    write_ok(12'h104, 32'hFFFF_1234);
    write_ok(12'h100, 32'h0000_0110);
    read_check(12'h104, 32'h0000_1234, 1'b0);
    read_check(12'h104, 32'h0000_BE11, 1'b0);
    read_check(12'h100, 32'h0000_0112, 1'b0);
    if (coef[8'hFE] != 32'hCAFE_0001 || coef[8'hFF] != 32'hCAFE_0002 || coef[0] != 32'hCAFE_0003 || bler[8'h10] != 16'h1234) begin
      $display("FAIL table contents");
      errors++;
    end
    $display("tables checked");

    // Memory test: table access fails, status shown
    @(negedge dsp_clk);
    bist_busy = 1'b1;
    #200000;
    read_check(12'h008, 32'h0000_0004, 1'b0);
    read_check(12'h104, 32'h0, 1'b1);
    read_check(12'h100, 32'h0000_0112, 1'b0);
    read_check(12'h040, 32'h00000900, 1'b0);
    @(negedge dsp_clk);
    bist_busy = 1'b0;
    bist_done = 1'b1;
    bist_fail = 1'b1;
    #200000;
    read_check(12'h008, 32'h0000_0018, 1'b0);
    @(negedge dsp_clk);
    bist_fail = 1'b0;
    #200000;
    read_check(12'h008, 32'h0000_0008, 1'b0);

    // A memory test that starts while a table access waits
    table_wait = 400;
    fork
      read_check(12'h104, 32'h0, 1'b1);
      begin
        #500000;
        @(negedge dsp_clk);
        bist_busy = 1'b1;
        #300000;
        @(negedge dsp_clk);
        bist_busy = 1'b0;
      end
    join
    table_wait = 20;
    read_check(12'h100, 32'h0000_0112, 1'b0);
    $display("memory test status checked");

    // dsp reset: errors while in reset and when it hits an access
    table_wait = 400;
    fork
      read_check(12'h104, 32'h0, 1'b1);
      begin
        #300000;
        dsp_reset(20);
      end
    join
    read_check(12'h100, 32'h0000_0112, 1'b0);
    @(negedge dsp_clk);
    dsp_reset_assert();
    #100000;
    read_check(12'h008, 32'h0000_000A, 1'b0);
    read_check(12'h048, 32'h0, 1'b1);
    write_error(12'h104, 32'h1);
    read_check(12'h050, 32'h0000A5A5, 1'b0);
    @(negedge dsp_clk);
    dsp_reset_release();
    table_wait = 5;
    // First access after the reset ends
    wait (dut.dsp_in_reset == 1'b0);
    read_check(12'h104, 32'h0000_BE12, 1'b0);

    // An error answered just before a dsp reset still ends in PSLVERR. The
    // reset falls once the apb side has taken the acknowledge into its
    // synchronizer, and clears the agent before the apb side reads error.
    table_wait = 400;
    fork
      read_check(12'h104, 32'h0, 1'b1);
      begin
        #200000;
        @(negedge dsp_clk);
        bist_busy = 1'b1;
        @(posedge dut.u_dsp_agent.ack);
        @(posedge apb_clk);
        #1000;
        dsp_reset_assert();
      end
    join
    @(negedge dsp_clk);
    bist_busy = 1'b0;
    repeat (10) @(posedge dsp_clk);
    #100;
    dsp_reset_release();
    table_wait = 5;
    wait (dut.dsp_in_reset == 1'b0);
    repeat (3) @(negedge apb_clk);
    read_check(12'h104, 32'h0000_BE13, 1'b0);
    $display("dsp reset checked");

    // rx reset: errors while in reset, applied values again after it
    count = takes.size();
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    #200000;
    read_check(12'h008, 32'h0000_0009, 1'b0);
    read_check(12'h054, 32'h0, 1'b1);
    read_check(12'h040, 32'h00000900, 1'b0);
    write_ok(12'h010, 32'h0000_0033);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    // An (r) read inside the synchronizer delay still sees the reset
    read_check(12'h058, 32'h0, 1'b1);
    repeat (3) @(negedge apb_clk);
    read_check(12'h058, 32'h0000000C, 1'b0);
    wait_apply_done();
    #300000;
    check_takes(count + 1, applied, "rx reset");
    $display("rx reset checked");

    // apb reset in mid-traffic: defaults applied, staged values lost
    count = takes.size();
    take_odds = 1000000;
    write_ok(12'h004, 32'h1);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    #100000;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    take_odds = 10;
    read_check(12'h010, 32'h0, 1'b0);
    wait_apply_done();

    // Setup phase inside the reset release, as after rlm_reset_sync
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    #100000;
    fork
      read_check(12'h000, 32'h524C4D01, 1'b0);
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    wait_apply_done();
    #300000;
    check_takes(count + 2, CFG_DEFAULT, "apb reset");
    $display("apb reset checked");

    // Both resets, rx released last: two applies
    count = takes.size();
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #100000;
    apb_rst_n = 1'b1;
    #400000;
    rx_rst_n = 1'b1;
    wait_apply_done();
    #500000;
    check_takes(count + 2, CFG_DEFAULT, "initial resets, rx last");

    // Both resets, rx released first: one apply
    count = takes.size();
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #100000;
    rx_rst_n = 1'b1;
    #400000;
    apb_rst_n = 1'b1;
    wait_apply_done();
    #500000;
    check_takes(count + 1, CFG_DEFAULT, "initial resets, rx first");

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL time-out");
    $finish;
  end

endmodule
