// ------------------------------------------------------------------
// interf_tb.sv
// Unit testbench of the interference estimator
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module interf_tb;
  import rlm_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rst_sync_n;
  logic        clear;
  logic        nbr_valid;
  logic        nbr_ready;
  logic [31:0] nbr_data;
  logic        hdr_valid;
  logic [1:0]  hdr_s;
  logic        hdr_half;
  wcfg_t       wcfg;
  logic        nbr_busy;
  logic        ivar_en;
  logic        ivar_we;
  logic [7:0]  ivar_addr;
  logic [15:0] ivar_wdata;
  logic [15:0] ivar_rdata;
  logic        avg_rd_half;
  logic [2:0]  avg_rd_group;
  logic [23:0] avg_rd_data0;
  logic [23:0] avg_rd_data1;

  always #5 clk = ~clk;

  rlm_interf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_sync_n(rst_sync_n),
    .scan_se   (1'b0),
    .clear     (clear),
    .nbr_valid (nbr_valid),
    .nbr_ready (nbr_ready),
    .nbr_data  (nbr_data),
    .hdr_valid (hdr_valid),
    .hdr_s     (hdr_s),
    .hdr_half  (hdr_half),
    .wcfg      (wcfg),
    .nbr_busy  (nbr_busy),
    .ivar_en   (ivar_en),
    .ivar_we   (ivar_we),
    .ivar_addr (ivar_addr),
    .ivar_wdata(ivar_wdata),
    .ivar_rdata(ivar_rdata),
    .avg_rd_half (avg_rd_half),
    .avg_rd_group(avg_rd_group),
    .avg_rd_data0(avg_rd_data0),
    .avg_rd_data1(avg_rd_data1)
  );

  rlm_sram_sp #(
    .WORDS(256),
    .BITS (16)
  ) u_ivar_ram (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .enable    (ivar_en),
    .write     (ivar_we),
    .addr      (ivar_addr),
    .wdata     (ivar_wdata),
    .rdata     (ivar_rdata),
    .bist_run  (1'b0),
    .bist_done (),
    .bist_fail ()
  );

  logic [39:0] stim [0:65535];
  logic [16:0] expect_word [0:4095];
  logic [23:0] expect_avg [0:1023];
  int          errors;
  int          checks;
  int          words_checked;
  int          averages_checked;
  int          stall_cycles;
  int          saturated_writes;

  // Coverage of queue back-pressure and saturation
  always @(posedge clk) begin
    if (nbr_valid && !nbr_ready) begin
      stall_cycles++;
    end
    if (ivar_en && ivar_we && (ivar_wdata == 16'h7fff || ivar_wdata == 16'h8000)) begin
      saturated_writes++;
    end
  end

  // ---------------------------------------------------------------
  // Average read port
  // ---------------------------------------------------------------
  // Between checks the averages of the half that is not being written
  // are read at random and compared with the last check of that half.
  logic [23:0] shadow [0:1][0:15];
  logic [1:0]  shadow_valid;
  logic        current_half;
  logic        port_owned;
  logic        probe_valid;

  always @(posedge clk) begin
    if (probe_valid && shadow_valid[avg_rd_half]) begin
      if (avg_rd_data0 !== shadow[avg_rd_half][{1'b0, avg_rd_group}]
          || avg_rd_data1 !== shadow[avg_rd_half][{1'b1, avg_rd_group}]) begin
        $display("ERROR average of half %0d group %0d changed: %06x %06x", avg_rd_half,
                 avg_rd_group, avg_rd_data0, avg_rd_data1);
        errors++;
      end
      averages_checked += 2;
    end
    if (hdr_valid) begin
      shadow_valid[hdr_half] <= 1'b0;
      current_half           <= hdr_half;
    end
    if (!port_owned) begin
      probe_valid  <= shadow_valid[!current_half] && !(hdr_valid && hdr_half != current_half);
      avg_rd_half  <= !current_half;
      avg_rd_group <= 3'($urandom_range(0, 7));
    end else begin
      probe_valid <= 1'b0;
    end
  end

  // Words of a half, read from the macro model, and its 16 averages
  task automatic check_half(input logic half, input int base);
    logic [15:0] word;
    for (int a = 0; a < 128; a++) begin
      word = u_ivar_ram.gen_256x16.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 7'(a)}];
      if (expect_word[base * 128 + a][16]) begin
        words_checked++;
        if (word !== expect_word[base * 128 + a][15:0]) begin
          $display("ERROR check %0d word %02x: got %04x, expected %04x", base, {half, 7'(a)},
                   word, expect_word[base * 128 + a][15:0]);
          errors++;
        end
      end
    end
    for (int g = 0; g < 8; g++) begin
      @(negedge clk);
      avg_rd_half  = half;
      avg_rd_group = 3'(g);
      @(posedge clk);
      for (int n = 0; n < 2; n++) begin
        if ((n == 0 ? avg_rd_data0 : avg_rd_data1) !== expect_avg[base * 16 + n * 8 + g]) begin
          $display("ERROR check %0d average %0d of neighbor %0d: got %06x, expected %06x", base,
                   g, n + 1, n == 0 ? avg_rd_data0 : avg_rd_data1, expect_avg[base * 16 + n * 8 + g]);
          errors++;
        end
        shadow[half][n * 8 + g] = expect_avg[base * 16 + n * 8 + g];
        averages_checked++;
      end
    end
    shadow_valid[half] = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Stream driver
  // ---------------------------------------------------------------
  // Stimulus changes on the falling edge, outputs are sampled on the
  // rising edge. Every operation starts and ends just after a falling
  // edge, so elements can follow back to back.
  task automatic send_element(input logic [31:0] data, input logic with_header,
                              input logic [2:0] header);
    logic taken;
    nbr_valid = 1'b1;
    nbr_data  = data;
    if (with_header) begin
      hdr_valid = 1'b1;
      hdr_s     = header[1:0];
      hdr_half  = header[2];
    end
    do begin
      @(posedge clk);
      taken = nbr_ready;
      @(negedge clk);
      hdr_valid = 1'b0;
    end while (!taken);
    nbr_valid = 1'b0;
    if ($urandom_range(0, 3) == 0) begin
      repeat ($urandom_range(1, 3)) @(negedge clk);
    end
  endtask

  // The first edge lets a header just sent take effect
  task automatic wait_idle();
    @(posedge clk);
    do begin
      @(posedge clk);
    end while (nbr_busy);
  endtask

  task automatic send_header(input logic [2:0] header);
    hdr_valid = 1'b1;
    hdr_s     = header[1:0];
    hdr_half  = header[2];
    @(negedge clk);
    hdr_valid = 1'b0;
  endtask

  initial begin
    logic [39:0] line;
    logic        header_pending;
    logic [2:0]  header;
    int          position;

    $readmemh("stim.hex", stim);
    $readmemh("expect.hex", expect_word);
    $readmemh("expect_avg.hex", expect_avg);
    errors           = 0;
    checks           = 0;
    words_checked    = 0;
    averages_checked = 0;
    stall_cycles     = 0;
    saturated_writes = 0;
    shadow_valid     = 2'b00;
    current_half     = 1'b0;
    port_owned       = 1'b0;
    probe_valid      = 1'b0;
    avg_rd_half      = 1'b0;
    avg_rd_group     = 3'd0;
    rst_n          = 1'b0;
    rst_sync_n     = 1'b0;
    clear          = 1'b0;
    nbr_valid      = 1'b0;
    nbr_data       = 32'd0;
    hdr_valid      = 1'b0;
    hdr_s          = 2'd0;
    hdr_half       = 1'b0;
    wcfg           = '0;
    header_pending = 1'b0;
    header         = 3'd0;
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    rst_sync_n = 1'b1;
    repeat (4) @(negedge clk);

    for (position = 0; position < 65536; position++) begin
      line = stim[position];
      // A header without words follows alone
      if (header_pending && line[39:36] != 4'd0) begin
        send_header(header);
        header_pending = 1'b0;
      end
      case (line[39:36])
        4'd0: begin
          send_element(line[31:0], header_pending, header);
          header_pending = 1'b0;
        end
        4'd1: begin
          // Half of the headers come alone, the others with the first word
          header = line[2:0];
          if ($urandom_range(0, 1) == 0) begin
            send_header(header);
          end else begin
            header_pending = 1'b1;
          end
        end
        4'd2: begin
          wait_idle();
          @(negedge clk);
          wcfg.n1_pci = line[8:0];
          wcfg.n2_pci = line[17:9];
          wcfg.n1_en  = line[18];
          wcfg.n2_en  = line[19];
        end
        4'd3: begin
          wait_idle();
          port_owned = 1'b1;
          check_half(line[0], checks);
          @(negedge clk);
          port_owned = 1'b0;
          checks++;
        end
        4'd4: begin
          repeat ($urandom_range(1, 4)) @(negedge clk);
          clear = 1'b1;
          repeat (2) @(negedge clk);
          clear = 1'b0;
        end
        default: begin
          break;
        end
      endcase
    end

    repeat (20) @(posedge clk);
    $display("interf_tb: %0d checks, %0d words and %0d averages compared", checks,
             words_checked, averages_checked);
    $display("interf_tb: %0d stall cycles, %0d saturated writes", stall_cycles, saturated_writes);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
