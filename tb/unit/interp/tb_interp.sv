// ------------------------------------------------------------------
// tb_interp.sv
// Unit testbench of the Wiener interpolator
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_interp;
  import rlm_pkg::*;

  parameter int LANES = 2;

  localparam int MAX_WINDOWS = 16;
  localparam int TIMEOUT     = 40000;

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------
  logic [63:0] params       [MAX_WINDOWS + 1];
  logic [47:0] banks        [MAX_WINDOWS * 256];
  logic [31:0] tables       [3 * 256];
  logic [31:0] expect_words [MAX_WINDOWS * 384];
  logic [15:0] cycle_words  [MAX_WINDOWS * 4];

  // ---------------------------------------------------------------
  // Clock, reset and DUT
  // ---------------------------------------------------------------
  logic clk = 1'b0;

  always #5 clk = !clk;

  logic        rst_n;
  logic        clear;
  logic        win_done;
  logic [7:0]  win_num;
  wcfg_t       win_cfg;
  logic        busy;
  logic        iacc_en;
  logic [7:0]  iacc_addr;
  logic [47:0] iacc_rdata;
  logic        coef_en;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [31:0] coef_rdata;
  logic        ctbl_req;
  logic        ctbl_we;
  logic [7:0]  ctbl_addr;
  logic [31:0] ctbl_wdata;
  logic        ctbl_ack;
  logic [31:0] ctbl_rdata;
  logic        est_en     [2];
  logic        est_we     [2];
  logic [8:0]  est_addr   [2];
  logic [31:0] est_wdata  [2];
  logic [31:0] est_rdata  [2];
  logic        sp_en;
  logic        sp_port;
  logic        sp_we;
  logic [5:0]  sp_addr;
  logic [31:0] sp_wdata;
  logic [31:0] sp_rdata;
  logic        er_req;
  logic        er_half;
  logic [7:0]  er_addr;
  logic        er_gnt;
  logic        er_rvalid;
  logic [31:0] er_rdata0;
  logic [31:0] er_rdata1;
  logic        est_done;
  logic [7:0]  est_num;
  logic [15:0] interp_cycles;

  rlm_interp #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_n),
    .scan_se       (1'b0),
    .clear         (clear),
    .win_done      (win_done),
    .win_bank      (1'b0),
    .win_num       (win_num),
    .win_cfg       (win_cfg),
    .busy          (busy),
    .iacc_en       (iacc_en),
    .iacc_addr     (iacc_addr),
    .iacc_rdata    (iacc_rdata),
    .coef_en       (coef_en),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .ctbl_req      (ctbl_req),
    .ctbl_we       (ctbl_we),
    .ctbl_addr     (ctbl_addr),
    .ctbl_wdata    (ctbl_wdata),
    .ctbl_ack      (ctbl_ack),
    .ctbl_rdata    (ctbl_rdata),
    .est0_en       (est_en[0]),
    .est0_we       (est_we[0]),
    .est0_addr     (est_addr[0]),
    .est0_wdata    (est_wdata[0]),
    .est0_rdata    (est_rdata[0]),
    .est1_en       (est_en[1]),
    .est1_we       (est_we[1]),
    .est1_addr     (est_addr[1]),
    .est1_wdata    (est_wdata[1]),
    .est1_rdata    (est_rdata[1]),
    .sp_en         (sp_en),
    .sp_port       (sp_port),
    .sp_we         (sp_we),
    .sp_addr       (sp_addr),
    .sp_wdata      (sp_wdata),
    .sp_rdata      (sp_rdata),
    .er_req        (er_req),
    .er_half       (er_half),
    .er_addr       (er_addr),
    .er_gnt        (er_gnt),
    .er_rvalid     (er_rvalid),
    .er_rdata0     (er_rdata0),
    .er_rdata1     (er_rdata1),
    .est_done      (est_done),
    .est_num       (est_num),
    .interp_cycles (interp_cycles)
  );

  // ---------------------------------------------------------------
  // RAMs through the project wrappers
  // ---------------------------------------------------------------
  logic        bank_load;
  logic        load_en;
  logic [7:0]  load_addr;
  logic [47:0] load_wdata;

  rlm_sram_sp #(.WORDS(256), .BITS(48)) u_acc_ram (
    .clk        (clk),
    .rst_sync_n (rst_n),
    .enable     (bank_load ? load_en : iacc_en),
    .write      (bank_load),
    .addr       (bank_load ? load_addr : iacc_addr),
    .wdata      (load_wdata),
    .rdata      (iacc_rdata),
    .bist_run   (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  rlm_sram_sp #(.WORDS(256), .BITS(32)) u_coef_ram (
    .clk        (clk),
    .rst_sync_n (rst_n),
    .enable     (coef_en),
    .write      (coef_we),
    .addr       (coef_addr),
    .wdata      (coef_wdata),
    .rdata      (coef_rdata),
    .bist_run   (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  for (genvar p = 0; p < 2; p++) begin : gen_est
    rlm_sram_sp #(.WORDS(512), .BITS(32)) u_est_ram (
      .clk        (clk),
      .rst_sync_n (rst_n),
      .enable     (est_en[p]),
      .write      (est_we[p]),
      .addr       (est_addr[p]),
      .wdata      (est_wdata[p]),
      .rdata      (est_rdata[p]),
      .bist_run   (1'b0),
      .bist_done  (),
      .bist_fail  ()
    );
  end

  // ---------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------
  int          errors = 0;
  longint      cycle = 0;
  longint      done_cycle;
  logic        done_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Estimate RAM contents as the bench expects them
  logic [31:0] shadow [2][512];
  logic        known  [2][512];

  // ---------------------------------------------------------------
  // Single-pilot traffic like the combiner's
  // ---------------------------------------------------------------
  int          sp_mode = 0;
  logic        sp_previous = 1'b0;
  int          burst = 0;

  // Mode 3 leaves the port to the sequence
  always @(negedge clk) begin
    if (sp_mode != 3) begin
      sp_en = 1'b0;
    end
    if (sp_mode == 1) begin
      sp_en = !sp_previous && ($urandom_range(99) < 60);
    end else if (sp_mode == 2) begin
      if (burst > 0) begin
        burst--;
        sp_en = ($urandom_range(99) < 95);
      end else begin
        sp_en = ($urandom_range(99) < 20);
        if ($urandom_range(99) < 2) begin
          burst = $urandom_range(40, 8);
        end
      end
    end
    sp_previous = sp_en;
    if (sp_mode != 3) begin
      sp_port  = 1'($urandom_range(1));
      sp_we    = 1'($urandom_range(1));
      sp_addr  = 6'($urandom_range(63));
      sp_wdata = $urandom;
    end
  end

  // Read data three cycles after the access
  logic        sp_check_valid [3];
  logic        sp_check_known [3];
  logic [31:0] sp_check_data  [3];
  int          sp_reads = 0;
  int          sp_writes = 0;

  initial begin
    for (int i = 0; i < 3; i++) begin
      sp_check_valid[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (sp_check_valid[2] && sp_check_known[2] && (sp_rdata !== sp_check_data[2])) begin
      fail($sformatf("single pilot read %h expected %h", sp_rdata, sp_check_data[2]));
    end
    for (int i = 2; i > 0; i--) begin
      sp_check_valid[i] = sp_check_valid[i-1];
      sp_check_known[i] = sp_check_known[i-1];
      sp_check_data[i]  = sp_check_data[i-1];
    end
    sp_check_valid[0] = 1'b0;
    if (sp_en) begin
      if (sp_we) begin
        shadow[sp_port][{3'b011, sp_addr}] = sp_wdata;
        known[sp_port][{3'b011, sp_addr}]  = 1'b1;
        sp_writes++;
      end else begin
        sp_check_valid[0] = 1'b1;
        sp_check_known[0] = known[sp_port][{3'b011, sp_addr}];
        sp_check_data[0]  = shadow[sp_port][{3'b011, sp_addr}];
        sp_reads++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Estimate reads like the mapper's
  // ---------------------------------------------------------------
  // Mode 1 reads random words of one half, mode 2 sweeps k = 0 to 191
  // of one half once.
  int          er_mode = 0;
  logic        er_target;
  int          er_next = 0;
  logic        er_taken = 1'b0;
  int          er_outstanding = 0;
  int          er_checked = 0;
  logic        er_known  [$];
  logic [63:0] er_expect [$];
  longint      er_due    [$];

  initial begin
    er_req = 1'b0;
  end

  always @(negedge clk) begin
    if (!er_req || er_taken) begin
      er_req   = 1'b0;
      er_taken = 1'b0;
      if (er_mode == 1 && ($urandom_range(99) < 30)) begin
        er_req  = 1'b1;
        er_half = er_target;
        er_addr = 8'($urandom_range(191));
      end else if (er_mode == 2 && er_next < 192) begin
        er_req  = 1'b1;
        er_half = er_target;
        er_addr = 8'(er_next);
        er_next++;
      end
    end
  end

  always @(posedge clk) begin
    if (er_rvalid) begin
      if (er_due.size() == 0) begin
        fail("estimate read data without a request");
      end else begin
        if (er_due[0] != cycle) begin
          fail($sformatf("estimate read data at cycle %0d, expected %0d", cycle, er_due[0]));
        end
        if (er_known[0] && ({er_rdata0, er_rdata1} !== er_expect[0])) begin
          fail($sformatf("estimate read %h %h expected %h", er_rdata0, er_rdata1, er_expect[0]));
        end
        if (er_known[0]) begin
          er_checked++;
        end
        void'(er_due.pop_front());
        void'(er_known.pop_front());
        void'(er_expect.pop_front());
        er_outstanding--;
      end
    end
    if (er_req && er_gnt) begin
      er_taken = 1'b1;
      er_outstanding++;
      er_due.push_back(cycle + 3);
      er_known.push_back(known[0][{er_half, er_addr}] && known[1][{er_half, er_addr}]);
      er_expect.push_back({shadow[0][{er_half, er_addr}], shadow[1][{er_half, er_addr}]});
    end
  end

  // ---------------------------------------------------------------
  // Protocol monitors
  // ---------------------------------------------------------------
  logic estimating = 1'b0;
  logic done_last  = 1'b0;

  always @(posedge clk) begin
    if (iacc_en && !busy) begin
      fail("bank read while busy is low");
    end
    if (est_done && done_last) begin
      fail("est_done longer than one cycle");
    end
    done_last = est_done;
    if (est_done) begin
      done_seen  = 1'b1;
      done_cycle = cycle;
    end
    if (coef_en && coef_we && estimating) begin
      fail("coefficient write during a window");
    end
  end

  // ---------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------
  task automatic table_access(input logic write, input logic [7:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output longint ack_cycle);
    @(negedge clk);
    ctbl_req   = 1'b1;
    ctbl_we    = write;
    ctbl_addr  = addr;
    ctbl_wdata = wdata;
    do begin
      @(posedge clk);
    end while (!ctbl_ack);
    rdata     = ctbl_rdata;
    ack_cycle = cycle;
    @(negedge clk);
    ctbl_req = 1'b0;
  endtask

  task automatic load_table(input int table_id);
    logic [31:0] data;
    longint      when;
    for (int i = 0; i < 256; i++) begin
      table_access(1'b1, 8'(i), tables[table_id * 256 + i], data, when);
    end
    for (int n = 0; n < 8; n++) begin
      int i;
      i = $urandom_range(255);
      table_access(1'b0, 8'(i), '0, data, when);
      if (data !== tables[table_id * 256 + i]) begin
        fail($sformatf("table_id word %0d read %h expected %h", i, data, tables[table_id * 256 + i]));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Window steps
  // ---------------------------------------------------------------
  task automatic load_bank(input int w);
    bank_load = 1'b1;
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      load_en    = 1'b1;
      load_addr  = 8'(i);
      load_wdata = banks[w * 256 + i];
    end
    @(negedge clk);
    load_en   = 1'b0;
    @(negedge clk);
    bank_load = 1'b0;
  endtask

  task automatic hand_over(input logic [63:0] p);
    @(negedge clk);
    win_done        = 1'b1;
    win_num         = p[63:56];
    win_cfg         = '0;
    win_cfg.own_pci = p[55:47];
    win_cfg.reps    = p[46:39];
    win_cfg.gen     = p[32:29];
    @(negedge clk);
    win_done        = 1'b0;
  endtask

  task automatic wait_quiet();
    sp_mode = 0;
    er_mode = 0;
    repeat (2) @(negedge clk);
    while (er_req || er_outstanding != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic sweep(input logic half, input int port_words);
    er_target = half;
    er_next   = 0;
    er_mode   = 2;
    while (er_next < port_words) begin
      @(negedge clk);
    end
    wait_quiet();
  endtask

  task automatic run_window(input int w);
    logic [63:0] p;
    logic        half;
    int          table_id;
    int          expected;
    int          checked;
    longint      start_cycle;
    longint      ack_cycle;
    logic [31:0] probe;
    int          probe_index;
    string       note;

    p           = params[w + 1];
    half        = p[56];
    table_id       = int'(p[38:37]);
    expected    = int'(cycle_words[w * 4 + LANES - 1]);
    probe_index = $urandom_range(255);

    load_bank(w);

    // The half being estimated is unknown until est_done
    for (int k = 0; k < 256; k++) begin
      known[0][{half, 8'(k)}] = 1'b0;
      known[1][{half, 8'(k)}] = 1'b0;
    end

    done_seen = 1'b0;
    if (p[33]) begin
      hand_over(p);
      repeat (900) @(negedge clk);
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      repeat (40) @(negedge clk);
      if (done_seen) begin
        fail("window done after clear");
      end
      if (busy) begin
        fail("busy after clear");
      end
    end

    sp_mode   = int'(p[36:35]);
    er_target = !half;
    er_mode   = p[34] ? 1 : 0;
    hand_over(p);
    start_cycle = cycle;
    estimating  = 1'b1;

    // A table_id request in mid-window waits for the window's end
    fork
      begin
        repeat (60) @(negedge clk);
        table_access(1'b0, 8'(probe_index), '0, probe, ack_cycle);
      end
    join_none

    while (!done_seen && (cycle - start_cycle < TIMEOUT)) begin
      @(negedge clk);
    end
    estimating = 1'b0;
    wait fork;

    if (!done_seen) begin
      fail($sformatf("window %0d not done", w));
      return;
    end
    if (ack_cycle <= done_cycle) begin
      fail("table_id access served during a window");
    end
    if (probe !== tables[table_id * 256 + probe_index]) begin
      fail("table_id read in mid-window returned wrong data");
    end
    if (est_num !== p[63:56]) begin
      fail($sformatf("est_num %0d expected %0d", est_num, p[63:56]));
    end
    if (busy) begin
      fail("busy after est_done");
    end

    if (int'(p[36:35]) == 2) begin
      if (int'(interp_cycles) < expected) begin
        fail($sformatf("interp_cycles %0d below %0d", interp_cycles, expected));
      end
    end else if (int'(interp_cycles) != expected) begin
      fail($sformatf("interp_cycles %0d expected %0d", interp_cycles, expected));
    end
    note = (int'(p[36:35]) == 2) ? ", single-pilot bursts" : "";
    $display("window %0d number %0d pci %0d R %0d: interp_cycles %0d, schedule %0d%s",
             w, p[63:56], p[55:47], int'(p[46:39]) + 1, interp_cycles, expected, note);

    wait_quiet();

    // Every estimate word of the window through the mapper port
    for (int port = 0; port < 2; port++) begin
      for (int k = 0; k < 192; k++) begin
        shadow[port][{half, 8'(k)}] = expect_words[w * 384 + port * 192 + k];
        known[port][{half, 8'(k)}]  = 1'b1;
      end
    end
    checked = er_checked;
    sweep(half, 192);
    if (er_checked - checked != 192) begin
      fail($sformatf("window %0d: %0d estimate words checked", w, er_checked - checked));
    end
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    string       folder;
    int          windows;
    int          table_id;
    logic [31:0] data;
    longint      when;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("INTERP LANES=%0d FAIL: no +vectors=<folder>", LANES);
      $finish;
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/bank.hex"}, banks);
    $readmemh({folder, "/coef.hex"}, tables);
    $readmemh({folder, "/expect.hex"}, expect_words);
    $readmemh({folder, "/cycles.hex"}, cycle_words);
    windows = int'(params[0]);
    if (windows < 1 || windows > MAX_WINDOWS) begin
      $display("INTERP LANES=%0d FAIL: bad vector folder %s", LANES, folder);
      $finish;
    end

    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 512; i++) begin
        known[p][i] = 1'b0;
      end
    end

    rst_n     = 1'b0;
    clear     = 1'b0;
    win_done  = 1'b0;
    win_num   = '0;
    win_cfg   = '0;
    ctbl_req  = 1'b0;
    ctbl_we   = 1'b0;
    ctbl_addr = '0;
    ctbl_wdata = '0;
    bank_load = 1'b0;
    load_en   = 1'b0;
    done_seen = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    table_id = -1;
    for (int w = 0; w < windows; w++) begin
      if (int'(params[w + 1][38:37]) != table_id) begin
        table_id = int'(params[w + 1][38:37]);
        load_table(table_id);
      end
      run_window(w);
    end

    // Single-pilot words untouched by the estimates
    sp_mode = 3;
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < 64; i++) begin
        @(negedge clk);
        sp_en   = 1'b1;
        sp_we   = 1'b0;
        sp_port = 1'(port);
        sp_addr = 6'(i);
      end
    end
    @(negedge clk);
    sp_en = 1'b0;
    repeat (6) @(negedge clk);

    // Table read-back after the windows
    table_access(1'b0, 8'd239, '0, data, when);
    if (data !== tables[table_id * 256 + 239]) begin
      fail("table_id word 239 after the windows");
    end

    $display("INTERP LANES=%0d windows %0d estimate words %0d single-pilot accesses %0d",
             LANES, windows, er_checked, sp_reads + sp_writes);
    if (errors == 0 && er_checked > 0) begin
      $display("INTERP LANES=%0d PASS", LANES);
    end else begin
      $display("INTERP LANES=%0d FAIL (%0d errors)", LANES, errors);
    end
    $finish;
  end

endmodule
