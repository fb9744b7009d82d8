// ------------------------------------------------------------------
// tb_ingest.sv
// Unit testbench of rlm_ingest
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_ingest;
  import rlm_pkg::*;

  localparam int STIM_MAX   = 40000;
  localparam int EXPECT_MAX = 20000;
  localparam int CFG_MAX    = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        elem_valid = 1'b0;
  logic        elem_ready;
  logic [31:0] elem_data = '0;
  logic [7:0]  elem_symbol = '0;
  logic [7:0]  elem_subcarrier = '0;
  logic        cfg_req = 1'b0;
  cfg_t        cfg = CFG_DEFAULT;
  logic        cfg_ack;
  logic        wr_valid;
  logic        wr_ready = 1'b1;
  logic [31:0] wr_data;
  logic [15:0] short_count;
  logic [15:0] stray_count;
  logic [3:0]  gen;

  logic [63:0]  stim   [STIM_MAX];
  logic [39:0]  expected [EXPECT_MAX];
  logic [115:0] cfgs   [CFG_MAX];

  string folder;
  int    expect_index = 0;
  int    errors = 0;
  int    words = 0;
  bit    stall_region = 1'b0;
  int    stall_cycles = 0;
  int    longest_stall = 0;
  int    stall_run = 0;
  bit    ready_random = 1'b0;
  bit    apply_busy = 1'b0;
  int    queue_peak = 0;
  int    prep_cycles = 0;
  int    prep_peak = 0;
  bit    prep_running = 1'b0;

  always #8.138 clk = ~clk;

  rlm_ingest dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_se        (1'b0),
    .flush          (flush),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_data      (elem_data),
    .elem_symbol    (elem_symbol),
    .elem_subcarrier(elem_subcarrier),
    .cfg_req        (cfg_req),
    .cfg            (cfg),
    .cfg_ack        (cfg_ack),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .short_count    (short_count),
    .stray_count    (stray_count),
    .gen            (gen)
  );

  // ---------------------------------------------------------------
  // Word check
  // ---------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && !flush && wr_valid && wr_ready) begin
      if (expected[expect_index][39:32] != 8'd0) begin
        $display("FAIL word %0d: %08h written, none expected", words, wr_data);
        errors++;
      end else if (expected[expect_index][31:0] != wr_data) begin
        $display("FAIL word %0d: %08h written, %08h expected", words, wr_data, expected[expect_index][31:0]);
        errors++;
        expect_index++;
      end else begin
        expect_index++;
      end
      words++;
      if (errors > 10) begin
        $display("TEST FAIL too many errors");
        $finish;
      end
    end
  end

  // Back-pressure of a busy buffer
  always @(negedge clk) begin
    wr_ready = ready_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // Stalls, queue fill and preparation time
  always @(posedge clk) begin
    if (stall_region && elem_valid && !elem_ready) begin
      stall_cycles++;
    end
    if (elem_valid && !elem_ready && rst_n && !flush) begin
      stall_run++;
      if (stall_run > longest_stall) begin
        longest_stall = stall_run;
      end
    end else begin
      stall_run = 0;
    end
    if (32'(dut.u_writer.count) > queue_peak) begin
      queue_peak = 32'(dut.u_writer.count);
    end
    if (dut.u_gold.prepare) begin
      prep_running = 1'b1;
      prep_cycles  = 0;
    end else if (prep_running) begin
      prep_cycles++;
      if (dut.u_gold.prepared) begin
        prep_running = 1'b0;
        if (prep_cycles > prep_peak) begin
          prep_peak = prep_cycles;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Four-phase configuration request
  // ---------------------------------------------------------------
  task automatic apply(input int index);
    apply_busy = 1'b1;
    cfg        = cfg_t'(cfgs[index]);
    cfg_req    = 1'b1;
    wait (cfg_ack);
    @(negedge clk);
    cfg_req = 1'b0;
    wait (!cfg_ack);
    apply_busy = 1'b0;
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 300) begin
      @(negedge clk);
      idle = wr_valid ? 0 : idle + 1;
    end
  endtask

  // ---------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ---------------------------------------------------------------
  initial begin
    bit taken;
    logic [7:0]  op;
    logic [23:0] arg;
    logic [31:0] data;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("TEST FAIL no +case");
      $finish;
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/cfg.hex"}, cfgs);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int n = 0; n < STIM_MAX; n++) begin
      op   = stim[n][63:56];
      arg  = stim[n][55:32];
      data = stim[n][31:0];
      case (op)
        8'd0: begin
          elem_valid      = 1'b1;
          elem_symbol     = arg[23:16];
          elem_subcarrier = arg[15:8];
          elem_data       = data;
          do begin
            taken = elem_ready;
            @(negedge clk);
          end while (!taken);
          elem_valid = 1'b0;
        end
        8'd1: begin
          repeat (data) @(negedge clk);
        end
        8'd2: begin
          if (apply_busy) begin
            $display("FAIL apply %0d raised while one is in flight", arg);
            errors++;
          end
          begin
            automatic int cfg_index = int'(arg);
            fork
              apply(cfg_index);
            join_none
          end
        end
        8'd3: begin
          drain();
          flush = 1'b1;
          repeat (data) @(negedge clk);
          flush = 1'b0;
        end
        8'd4: begin
          flush = 1'b1;
          while (expected[expect_index][39:32] == 8'd0) begin
            expect_index++;
          end
          expect_index++;
          repeat (data) @(negedge clk);
          flush = 1'b0;
        end
        8'd5: begin
          drain();
          if (short_count != data[31:16] || stray_count != data[15:0] || gen != arg[3:0]) begin
            $display("FAIL counters: short %0d stray %0d gen %0d, expected %0d %0d %0d",
                     short_count, stray_count, gen, data[31:16], data[15:0], arg[3:0]);
            errors++;
          end
        end
        8'd6: begin
          stall_region = 1'b1;
        end
        8'd7: begin
          stall_region = 1'b0;
        end
        8'd8: begin
          ready_random = data[0];
        end
        default: begin
          break;
        end
      endcase
    end

    drain();
    if (expected[expect_index][39:32] != 8'd2) begin
      $display("FAIL %0d words missing", EXPECT_MAX - expect_index);
      errors++;
    end
    $display("words %0d, stall cycles in complete stream %0d, longest stall %0d, queue peak %0d, preparation peak %0d cycles",
             words, stall_cycles, longest_stall, queue_peak, prep_peak);
    if (stall_cycles != 0) begin
      $display("FAIL stall in a complete stream");
      errors++;
    end
    if (prep_peak > 200) begin
      $display("FAIL preparation longer than 200 cycles");
      errors++;
    end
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
