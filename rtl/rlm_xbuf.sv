// ------------------------------------------------------------------
// rlm_xbuf.sv
// Crossing buffer between rx_clk and dsp_clk
// ------------------------------------------------------------------

module rlm_xbuf (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_se,
  input  logic        hold,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  output logic        wr_flush,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_flush,

  output logic        ram_a_en,
  output logic [7:0]  ram_a_addr,
  output logic [31:0] ram_a_wdata,
  output logic        ram_b_en,
  output logic [7:0]  ram_b_addr,
  input  logic [31:0] ram_b_rdata
);

  localparam int PREFETCH = 4;

  // Flush handshake
  logic        wr_request;
  logic        wr_follow;
  logic        rd_request;
  logic        rd_follow;
  logic        wr_request_seen;
  logic        wr_follow_seen;
  logic        rd_request_seen;
  logic        rd_follow_seen;

  // Write side
  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_gray_view;
  logic [8:0]  read_view;
  logic        write;

  // Read side
  logic [8:0]  read_pointer;
  logic [8:0]  read_gray;
  logic [8:0]  write_gray_sync;
  logic [8:0]  write_gray_view;
  logic [8:0]  write_view;
  logic        issue;
  logic        consume;
  logic        returning [2];
  logic [2:0]  occupancy;
  /* verilator lint_off MULTIDRIVEN */
  logic [PREFETCH-1:0][31:0] prefetch;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  prefetch_head;
  logic [1:0]  prefetch_tail;
  logic [2:0]  prefetch_count;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int n = 7; n >= 0; n--) begin
      result[n] = result[n + 1] ^ value[n];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------
  // Flush handshake
  // ---------------------------------------------------------------
  // Each side raises a request while its own cause holds and until the
  // other side follows it. A side stays flushed while it requests,
  // while the other side still follows its request, and while it
  // follows the other side's request. So both sides are flushed
  // together for a while, whatever the length of either cause, and
  // neither side leaves a flush before the other has cleared its
  // pointer. Pointer views pass one flop more than the requests, so a
  // pointer jump at a reset is never used before the flush is seen.

  // Write side
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
      wr_follow  <= 1'b1;
    end else begin
      wr_request <= wr_request && !rd_follow_seen;
      wr_follow  <= rd_request_seen;
    end
  end

  rlm_sync #(
    .RESET_VALUE(1'b1)
  ) u_rd_request_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_request),
    .q    (rd_request_seen)
  );

  rlm_sync u_rd_follow_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_follow),
    .q    (rd_follow_seen)
  );

  assign wr_flush = wr_request || rd_follow_seen || rd_request_seen;

  // Read side
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request <= 1'b1;
      rd_follow  <= 1'b1;
    end else begin
      rd_request <= hold || (rd_request && !wr_follow_seen);
      rd_follow  <= wr_request_seen;
    end
  end

  rlm_sync #(
    .RESET_VALUE(1'b1)
  ) u_wr_request_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_request),
    .q    (wr_request_seen)
  );

  rlm_sync u_wr_follow_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_follow),
    .q    (wr_follow_seen)
  );

  assign rd_flush = hold || rd_request || wr_follow_seen || wr_request_seen;

  // ---------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------
  rlm_sync #(
    .WIDTH(9)
  ) u_read_gray_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_gray_view <= 9'd0;
    end else if (wr_flush) begin
      read_gray_view <= 9'd0;
    end else begin
      read_gray_view <= read_gray_sync;
    end
  end

  assign read_view = from_gray(read_gray_view);
  assign wr_ready  = !wr_flush && ((write_pointer[8] == read_view[8]) || (write_pointer[7:0] != read_view[7:0]));
  assign write     = wr_valid && wr_ready;

  // The Gray count follows the binary one by a cycle, when the macro
  // takes the word, so the read side never sees an unwritten word.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= 9'd0;
      write_gray    <= 9'd0;
      ram_a_en      <= 1'b0;
      ram_a_addr    <= 8'd0;
    end else if (wr_flush) begin
      write_pointer <= 9'd0;
      write_gray    <= 9'd0;
      ram_a_en      <= 1'b0;
      ram_a_addr    <= 8'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      write_gray <= to_gray(write_pointer);
      ram_a_en   <= write;
      ram_a_addr <= write_pointer[7:0];
    end
  end

  logic wdata_clk;

  rlm_clkgate u_gate_ram_a_wdata (
    .clk         (wr_clk),
    .enable      (write),
    .test_enable (scan_se),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_a_wdata <= wr_data;
  end

  // ---------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------
  rlm_sync #(
    .WIDTH(9)
  ) u_write_gray_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_view <= 9'd0;
    end else if (rd_flush) begin
      write_gray_view <= 9'd0;
    end else begin
      write_gray_view <= write_gray_sync;
    end
  end

  assign write_view = from_gray(write_gray_view);

  // Reads are issued while the words in flight and in the prefetch
  // register cover the two-cycle macro latency.
  assign consume   = rd_valid && rd_ready;
  assign occupancy = prefetch_count + 3'(ram_b_en) + 3'(returning[0]) + 3'(returning[1]);
  assign issue     = !rd_flush && (write_view != read_pointer) && ((occupancy - 3'(consume)) < 3'(PREFETCH));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
      ram_b_en     <= 1'b0;
      ram_b_addr   <= 8'd0;
      returning[0] <= 1'b0;
      returning[1] <= 1'b0;
    end else if (rd_flush) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
      ram_b_en     <= 1'b0;
      ram_b_addr   <= 8'd0;
      returning[0] <= 1'b0;
      returning[1] <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_gray    <= to_gray(read_pointer);
      ram_b_en     <= issue;
      ram_b_addr   <= read_pointer[7:0];
      returning[0] <= ram_b_en;
      returning[1] <= returning[0];
    end
  end

  // Prefetch register
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      prefetch_head  <= 2'd0;
      prefetch_tail  <= 2'd0;
      prefetch_count <= 3'd0;
    end else if (rd_flush) begin
      prefetch_head  <= 2'd0;
      prefetch_tail  <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      if (returning[1]) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (consume) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(returning[1]) - 3'(consume);
    end
  end

  for (genvar e = 0; e < PREFETCH; e++) begin : gen_prefetch
    logic entry_clk;

    rlm_clkgate u_gate_prefetch (
      .clk         (rd_clk),
      .enable      (returning[1] && (prefetch_tail == 2'(e))),
      .test_enable (scan_se),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      prefetch[e] <= ram_b_rdata;
    end
  end

  assign rd_valid = (prefetch_count != 3'd0) && !rd_flush;
  assign rd_data  = prefetch[prefetch_head];

endmodule
