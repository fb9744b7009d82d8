// ------------------------------------------------------------------
// tb_xbuf.sv
// Unit testbench of rlm_xbuf
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_xbuf;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        scan_se = 1'b0;
  logic        hold = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [31:0] wr_data = '0;
  logic        wr_flush;
  logic        rd_valid;
  logic        rd_ready = 1'b0;
  logic [31:0] rd_data;
  logic        rd_flush;
  logic        ram_a_en;
  logic [7:0]  ram_a_addr;
  logic [31:0] ram_a_wdata;
  logic        ram_b_en;
  logic [7:0]  ram_b_addr;
  logic [31:0] ram_b_rdata;

  // Macro stand-in: port A writes, port B reads into the wrapper's
  // output register, two cycles after the address.
  logic [31:0] memory [256];
  logic [31:0] macro_out;

  always @(posedge wr_clk) begin
    if (ram_a_en) begin
      memory[ram_a_addr] <= ram_a_wdata;
    end
  end

  always @(posedge rd_clk) begin
    if (ram_b_en) begin
      macro_out <= memory[ram_b_addr];
    end
    ram_b_rdata <= macro_out;
  end

  // Both clocks at their periods, with a drifting phase
  always #8138 wr_clk = ~wr_clk;
  initial begin
    #1234;
    forever #4347 rd_clk = ~rd_clk;
  end

  rlm_xbuf dut (.*);

  // ---------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------
  // Words carry the epoch in which they were written. An epoch ends
  // when the write side starts a flush. The read side may still read
  // older words until its own flush, never after it.
  int          errors = 0;
  int          epoch = 0;
  logic [31:0] sent [$];
  int          sent_epoch [$];
  int          written = 0;
  int          read = 0;
  bit          wr_flush_last = 1'b1;
  bit          rd_flush_last = 1'b1;
  bit          wr_overlap = 1'b0;
  bit          rd_overlap = 1'b0;
  int          flush_pairs = 0;
  int          run = 0;
  int          longest_run = 0;
  int          hold_cycles = 0;
  bit          read_random = 1'b1;
  bit          write_random = 1'b1;
  logic [31:0] next_word = 32'h0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      sent.push_back(wr_data);
      sent_epoch.push_back(epoch);
      written++;
    end
    if (wr_flush && !wr_flush_last) begin
      epoch++;
      wr_overlap = 1'b0;
    end
    if (wr_flush && rd_flush) begin
      wr_overlap = 1'b1;
    end
    if (!wr_flush && wr_flush_last && wr_rst_n && !wr_overlap) begin
      $display("FAIL write side left a flush that the read side did not share");
      errors++;
    end
    if (ram_a_en && wr_flush && wr_flush_last) begin
      $display("FAIL port A written while the write side is flushed");
      errors++;
    end
    wr_flush_last = wr_flush;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (sent.size() == 0) begin
        $display("FAIL word %08h read, nothing written", rd_data);
        errors++;
      end else begin
        if (rd_data != sent[0]) begin
          $display("FAIL word %08h read, %08h expected", rd_data, sent[0]);
          errors++;
        end
        void'(sent.pop_front());
        void'(sent_epoch.pop_front());
      end
      read++;
      run++;
      if (run > longest_run) begin
        longest_run = run;
      end
    end else begin
      run = 0;
    end
    if (rd_flush && !rd_flush_last) begin
      rd_overlap = 1'b0;
    end
    if (rd_flush && wr_flush) begin
      rd_overlap = 1'b1;
    end
    if (!rd_flush && rd_flush_last && rd_rst_n) begin
      if (!rd_overlap) begin
        $display("FAIL read side left a flush that the write side did not share");
        errors++;
      end
      flush_pairs++;
      while (sent.size() != 0 && sent_epoch[0] < epoch) begin
        void'(sent.pop_front());
        void'(sent_epoch.pop_front());
      end
    end
    if (ram_b_en && rd_flush && rd_flush_last) begin
      $display("FAIL port B read while the read side is flushed");
      errors++;
    end
    if (hold) begin
      hold_cycles++;
      if (hold_cycles > 16 && (ram_a_en || ram_b_en)) begin
        $display("FAIL macro enabled 16 cycles after hold");
        errors++;
      end
    end else begin
      hold_cycles = 0;
    end
    rd_flush_last = rd_flush;
  end

  // ---------------------------------------------------------------
  // Traffic, driven on the falling edges
  // ---------------------------------------------------------------
  always @(negedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      next_word = next_word + 32'h9E3779B1;
    end
    wr_valid = !write_random || ($urandom_range(0, 3) != 0);
    wr_data  = next_word;
  end

  always @(negedge rd_clk) begin
    rd_ready = !read_random || ($urandom_range(0, 2) != 0);
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge rd_clk);
  endtask

  task automatic drain();
    write_random = 1'b1;
    wr_valid     = 1'b0;
    @(negedge wr_clk);
    force wr_valid = 1'b0;
    read_random = 1'b0;
    settle(600);
    if (sent.size() != 0) begin
      $display("FAIL %0d words written but never read", sent.size());
      errors++;
    end
    release wr_valid;
    read_random = 1'b1;
  endtask

  task automatic reset_write(input int cycles);
    @(posedge wr_clk);
    #500;
    wr_rst_n = 1'b0;
    repeat (cycles) @(posedge wr_clk);
    #500;
    wr_rst_n = 1'b1;
  endtask

  task automatic reset_read(input int cycles);
    @(posedge rd_clk);
    #300;
    rd_rst_n = 1'b0;
    repeat (cycles) @(posedge rd_clk);
    #300;
    rd_rst_n = 1'b1;
  endtask

  // Resets reach the buffer edge-aligned, as from rlm_reset_sync
  initial begin
    int lengths [4] = '{1, 2, 5, 40};

    #20000;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    settle(200);

    // Random traffic
    settle(4000);
    drain();
    $display("random traffic: %0d words", read);

    // Full buffer, then the read side at one word a cycle
    write_random = 1'b0;
    force rd_ready = 1'b0;
    settle(1500);
    if (wr_ready) begin
      $display("FAIL not full after 256 words");
      errors++;
    end
    release rd_ready;
    read_random = 1'b0;
    settle(300);
    $display("full buffer: longest read run %0d words", longest_run);
    if (longest_run < 250) begin
      $display("FAIL read side slower than one word a cycle");
      errors++;
    end
    drain();

    // One-side resets and holds in mid-traffic
    foreach (lengths[n]) begin
      settle(300 + $urandom_range(0, 50));
      reset_write(lengths[n]);
      settle(300);
      reset_read(lengths[n]);
      settle(300);
      @(negedge rd_clk);
      hold = 1'b1;
      repeat (lengths[n] + 16) @(negedge rd_clk);
      hold = 1'b0;
      settle(300);
      fork
        reset_write(lengths[n]);
        reset_read(lengths[n] + 1);
      join
      settle(300);
      drain();
    end
    $display("flushes: %0d read-side flush ends, %0d words written, %0d read", flush_pairs, written, read);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
