// ------------------------------------------------------------------
// mapper_tb.sv
// Unit testbench of the mapper
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module mapper_tb;
  import rlm_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rst_sync_n;
  logic        clear;
  logic        sf_done;
  logic [3:0]  sf_subframe;
  logic        sf_half;
  logic [7:0]  sf_win_num;
  logic        sf_use_cur;
  logic        sf_prev_ok;
  wcfg_t       sf_cfg;
  logic        map_done;
  logic        est_done;
  logic [7:0]  est_num;
  logic        er_req;
  logic        er_half;
  logic [7:0]  er_addr;
  logic        er_gnt;
  logic        er_rvalid;
  logic [31:0] er_rdata0;
  logic [31:0] er_rdata1;
  logic        avg_rd_half;
  logic [2:0]  avg_rd_group;
  logic [23:0] avg_rd_data0;
  logic [23:0] avg_rd_data1;
  logic        noise_rd_half;
  logic [3:0]  noise_rd_prb;
  logic [26:0] noise_rd_data;
  logic        bler_en;
  logic        bler_we;
  logic [7:0]  bler_addr;
  logic [15:0] bler_wdata;
  logic [15:0] bler_rdata;
  logic        btbl_req;
  logic        btbl_we;
  logic [7:0]  btbl_addr;
  logic [15:0] btbl_wdata;
  logic        btbl_ack;
  logic [15:0] btbl_rdata;
  logic        ind_valid;
  logic        ind_ready;
  logic [63:0] ind_data;
  logic [15:0] record_count;

  always #5 clk = ~clk;

  rlm_mapper dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_sync_n   (rst_sync_n),
    .scan_se      (1'b0),
    .clear        (clear),
    .sf_done      (sf_done),
    .sf_subframe  (sf_subframe),
    .sf_half      (sf_half),
    .sf_win_num   (sf_win_num),
    .sf_use_cur   (sf_use_cur),
    .sf_prev_ok   (sf_prev_ok),
    .sf_cfg       (sf_cfg),
    .map_done     (map_done),
    .est_done     (est_done),
    .est_num      (est_num),
    .er_req       (er_req),
    .er_half      (er_half),
    .er_addr      (er_addr),
    .er_gnt       (er_gnt),
    .er_rvalid    (er_rvalid),
    .er_rdata0    (er_rdata0),
    .er_rdata1    (er_rdata1),
    .avg_rd_half  (avg_rd_half),
    .avg_rd_group (avg_rd_group),
    .avg_rd_data0 (avg_rd_data0),
    .avg_rd_data1 (avg_rd_data1),
    .noise_rd_half(noise_rd_half),
    .noise_rd_prb (noise_rd_prb),
    .noise_rd_data(noise_rd_data),
    .bler_en      (bler_en),
    .bler_we      (bler_we),
    .bler_addr    (bler_addr),
    .bler_wdata   (bler_wdata),
    .bler_rdata   (bler_rdata),
    .btbl_req     (btbl_req),
    .btbl_we      (btbl_we),
    .btbl_addr    (btbl_addr),
    .btbl_wdata   (btbl_wdata),
    .btbl_ack     (btbl_ack),
    .btbl_rdata   (btbl_rdata),
    .ind_valid    (ind_valid),
    .ind_ready    (ind_ready),
    .ind_data     (ind_data),
    .record_count (record_count)
  );

  rlm_sram_sp #(
    .WORDS(256),
    .BITS (16)
  ) u_bler_ram (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .enable    (bler_en),
    .write     (bler_we),
    .addr      (bler_addr),
    .wdata     (bler_wdata),
    .rdata     (bler_rdata),
    .bist_run  (1'b0),
    .bist_done (),
    .bist_fail ()
  );

  logic [127:0] ops       [0:255];
  logic [31:0]  est_sets  [0:65535];
  logic [26:0]  noise_set [0:4095];
  logic [23:0]  avg_set   [0:4095];
  logic [15:0]  bler_set  [0:255];

  logic [31:0]  est_mem   [0:1][0:511];
  logic [26:0]  noise_mem [0:1][0:15];
  logic [23:0]  avg_mem   [0:1][0:15];

  int errors;
  int cycle;
  int sent;
  int completed;
  int received;
  int table_reads;
  int stop_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stimulus changes on the falling edge, outputs are sampled on the
  // rising edge.

  // ---------------------------------------------------------------
  // Estimate port, noise and average registers
  // ---------------------------------------------------------------
  // Grants come at random; read data follows a grant by three cycles.
  logic        er_open;
  logic [2:0]  er_line_valid;
  logic [8:0]  er_line_addr [3];

  assign er_gnt = er_req && er_open;

  always @(posedge clk) begin
    er_open          <= ($urandom_range(0, 9) < 7);
    er_line_valid    <= {er_line_valid[1:0], er_gnt};
    er_line_addr[0]  <= {er_half, er_addr};
    er_line_addr[1]  <= er_line_addr[0];
    er_line_addr[2]  <= er_line_addr[1];
    er_rvalid        <= er_line_valid[1];
    er_rdata0        <= est_mem[0][er_line_addr[1]];
    er_rdata1        <= est_mem[1][er_line_addr[1]];
  end

  assign noise_rd_data = noise_mem[noise_rd_half][noise_rd_prb];
  assign avg_rd_data0  = avg_mem[avg_rd_half][{1'b0, avg_rd_group}];
  assign avg_rd_data1  = avg_mem[avg_rd_half][{1'b1, avg_rd_group}];

  // ---------------------------------------------------------------
  // Estimated windows, in order
  // ---------------------------------------------------------------
  int         announce_time [$];
  logic [7:0] announce_window [$];

  always @(posedge clk) begin
    est_done <= 1'b0;
    if (clear) begin
      announce_time.delete();
      announce_window.delete();
    end else if (announce_time.size() != 0 && cycle >= announce_time[0]) begin
      est_done <= 1'b1;
      est_num  <= announce_window.pop_front();
      void'(announce_time.pop_front());
    end
  end

  // ---------------------------------------------------------------
  // Records and trace
  // ---------------------------------------------------------------
  always @(posedge clk) begin
    if (ind_valid && ind_ready) begin
      $display("REC %016x", ind_data);
      received++;
    end
    if (map_done) begin
      completed++;
    end
    if (dut.state == 2'd0 && dut.start && dut.sf.valid && dut.estimate_ready) begin
      $display("START %0d", cycle);
    end
    if (dut.advance && dut.phase == 3'd2 && dut.stage_b) begin
      $display("SD %0d %0d", dut.power, dut.denominator);
    end
    if (dut.advance && dut.phase == 3'd4 && dut.stage_b) begin
      $display("L %0d", dut.sinr);
    end
    if (dut.advance && dut.phase == 3'd4 && dut.stage_c) begin
      $display("W %0d", dut.term);
    end
    if (dut.state == 2'd2 && dut.tail_step == 4'd0) begin
      $display("WSUM %0d", dut.wsum);
    end
    if (dut.state == 2'd2 && dut.tail_step == 4'd7) begin
      $display("LEFF %0d", dut.sinr_eff);
    end
    if (dut.record_push) begin
      $display("END %0d", cycle);
    end
    if (clear) begin
      $display("CLEAR %0d", cycle);
    end
    if (ind_valid && !ind_ready && dut.output_count == 2'd2 && dut.sf_present) begin
      stop_cycles++;
    end
  end

  // ind_ready: random, or low for a stretch
  int hold_until;

  always @(posedge clk) begin
    ind_ready <= (cycle >= hold_until) && ($urandom_range(0, 3) != 0);
  end

  // ---------------------------------------------------------------
  // BLER table accesses
  // ---------------------------------------------------------------
  task automatic table_access(input logic write, input logic [7:0] address,
                              input logic [15:0] data, output logic [15:0] result);
    @(negedge clk);
    btbl_req   = 1'b1;
    btbl_we    = write;
    btbl_addr  = address;
    btbl_wdata = data;
    do begin
      @(posedge clk);
    end while (!btbl_ack);
    result = btbl_rdata;
    @(negedge clk);
    btbl_req = 1'b0;
    @(posedge clk);
    if (btbl_ack) begin
      $display("ERROR second acknowledge");
      errors++;
    end
  endtask

  logic table_loaded;
  logic table_stop;

  initial begin
    logic [15:0] value;
    logic [7:0]  address;
    btbl_req     = 1'b0;
    btbl_we      = 1'b0;
    btbl_addr    = 8'd0;
    btbl_wdata   = 16'd0;
    table_loaded = 1'b0;
    table_reads  = 0;
    wait (rst_n);
    repeat (3) @(posedge clk);
    for (int a = 0; a < 256; a++) begin
      table_access(1'b1, 8'(a), bler_set[a], value);
    end
    for (int a = 0; a < 256; a++) begin
      table_access(1'b0, 8'(a), 16'd0, value);
      if (value !== bler_set[a]) begin
        $display("ERROR table word %0d: got %04x, expected %04x", a, value, bler_set[a]);
        errors++;
      end
    end
    table_loaded = 1'b1;

    // Reads and rewrites of the same words while records read the table
    while (!table_stop) begin
      repeat ($urandom_range(5, 60)) @(posedge clk);
      address = 8'($urandom_range(0, 255));
      if ($urandom_range(0, 1) == 0) begin
        table_access(1'b1, address, bler_set[address], value);
      end else begin
        table_access(1'b0, address, 16'd0, value);
        table_reads++;
        if (value !== bler_set[address]) begin
          $display("ERROR table word %0d: got %04x, expected %04x", address, value, bler_set[address]);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Subframe driver
  // ---------------------------------------------------------------
  initial begin
    logic [127:0] line;
    logic [7:0]   window;
    int           subframe_index;
    int           dropped;

    $readmemh("ops.hex", ops);
    $readmemh("est.hex", est_sets);
    $readmemh("noise.hex", noise_set);
    $readmemh("avg.hex", avg_set);
    $readmemh("bler.hex", bler_set);
    errors      = 0;
    cycle       = 0;
    sent        = 0;
    completed   = 0;
    received    = 0;
    stop_cycles = 0;
    hold_until  = 0;
    table_stop  = 1'b0;
    rst_n       = 1'b0;
    rst_sync_n  = 1'b0;
    clear       = 1'b0;
    sf_done     = 1'b0;
    sf_subframe = 4'd0;
    sf_half     = 1'b0;
    sf_win_num  = 8'd0;
    sf_use_cur  = 1'b0;
    sf_prev_ok  = 1'b0;
    sf_cfg      = '0;
    subframe_index = 0;
    dropped        = 0;
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    rst_sync_n = 1'b1;
    wait (table_loaded);

    for (int position = 0; position < 256; position++) begin
      line = ops[position];
      case (line[127:124])
        4'd0: begin
          // At most one subframe outstanding before the halves are loaded
          while (sent - completed - dropped > 1) @(posedge clk);
          window = line[13] ? line[12:5] : line[12:5] - 8'd1;
          for (int j = 0; j < 16; j++) begin
            noise_mem[line[4]][j] = noise_set[subframe_index * 16 + j];
          end
          for (int a = 0; a < 16; a++) begin
            avg_mem[line[4]][a] = avg_set[subframe_index * 16 + a];
          end
          if (line[112]) begin
            for (int k = 0; k < 192; k++) begin
              est_mem[0][{window[0], 8'(k)}] = est_sets[int'(line[123:113]) * 384 + k];
              est_mem[1][{window[0], 8'(k)}] = est_sets[int'(line[123:113]) * 384 + 192 + k];
            end
            announce_time.push_back(cycle + $urandom_range(0, 3000));
            announce_window.push_back(window);
          end
          @(negedge clk);
          sf_done           = 1'b1;
          sf_subframe       = line[3:0];
          sf_half           = line[4];
          sf_win_num        = line[12:5];
          sf_use_cur        = line[13];
          sf_prev_ok        = line[14];
          sf_cfg.own_pci    = line[23:15];
          sf_cfg.n1_pci     = line[32:24];
          sf_cfg.n1_en      = line[33];
          sf_cfg.n2_pci     = line[42:34];
          sf_cfg.n2_en      = line[43];
          sf_cfg.eesm_scale = line[59:44];
          sf_cfg.eesm_beta  = line[75:60];
          sf_cfg.qin        = line[91:76];
          sf_cfg.qout       = line[107:92];
          sf_cfg.gen        = line[111:108];
          @(negedge clk);
          sf_done = 1'b0;
          sent++;
          subframe_index++;
          repeat ($urandom_range(1, 200)) @(posedge clk);
        end
        4'd1: begin
          while (dut.state != 2'd1) @(posedge clk);
          repeat ($urandom_range(0, 300)) @(posedge clk);
          @(negedge clk);
          clear = 1'b1;
          @(negedge clk);
          clear = 1'b0;
          // Subframes without a record by now are gone
          repeat (3) @(posedge clk);
          for (int i = completed + dropped; i < sent; i++) begin
            $display("DROP %0d", i);
          end
          dropped = sent - completed;
        end
        4'd2: begin
          hold_until = cycle + int'(line[31:0]);
        end
        default: begin
          break;
        end
      endcase
    end

    while (received < sent - dropped) @(posedge clk);
    repeat (20) @(posedge clk);
    table_stop = 1'b1;
    if (record_count != 16'(sent - dropped)) begin
      $display("ERROR record_count %0d, expected %0d", record_count, sent - dropped);
      errors++;
    end
    $display("mapper_tb: %0d subframes, %0d dropped, %0d records, %0d table reads, %0d stopped cycles",
             sent, dropped, received, table_reads, stop_cycles);
    $display("ERRORS %0d", errors);
    $display("SIM DONE");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $display("SIM DONE");
    $finish;
  end

endmodule
