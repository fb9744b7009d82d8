// ------------------------------------------------------------------
// rlm_ingest_writer.sv
// Reference queue and buffer word formation
// ------------------------------------------------------------------

module rlm_ingest_writer
  import rlm_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_se,
  input  logic        clear,

  // One entry per reference subcarrier
  input  logic        push,
  input  logic        push_header,
  input  logic [31:0] push_data,
  input  logic [2:0]  push_present,
  input  logic [2:0]  push_port,
  input  logic [5:0]  push_seq,
  input  logic [4:0]  push_pilot,
  output logic        space,

  input  logic [31:0] header_word,
  /* verilator lint_off UNUSEDSIGNAL */
  // SEQ_OFFSET stays on the rx side
  input  cfg_t        window_cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  typedef struct packed {
    logic        header;
    logic [31:0] data;
    logic [2:0]  present;
    logic [2:0]  port;
    logic [5:0]  seq;
    logic [4:0]  pilot;
  } entry_t;

  /* verilator lint_off MULTIDRIVEN */
  entry_t [DEPTH-1:0]      slots;
  /* verilator lint_on MULTIDRIVEN */
  entry_t                  head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;

  // Word sequence of the head entry
  logic [2:0]  header_sent;
  logic [2:0]  cells_sent;
  logic        window_start;
  logic        header_pending;
  logic [2:0]  cells_pending;
  logic [1:0]  word_cell;
  logic        last_word;
  logic        advance;
  logic [31:0] word;
  logic [31:0] config_word;
  logic [31:0] element_word;

  // Descrambling
  logic               seq_even;
  logic               seq_odd;
  logic signed [16:0] in_i;
  logic signed [16:0] in_q;
  logic signed [16:0] term_ii;
  logic signed [16:0] term_iq;
  logic signed [16:0] term_qq;
  logic signed [16:0] term_qi;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic        [11:0] out_i;
  logic        [11:0] out_q;

  function automatic logic [POINTER_BITS-1:0] next_slot(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------
  // A pushing stage may push in the cycle after it sees space, so
  // space counts the push of this cycle and ignores the pop.
  assign space = (32'(count) + 32'(push)) < DEPTH;
  assign head  = slots[read_pointer];

  for (genvar e = 0; e < DEPTH; e++) begin : gen_slot
    logic slot_clk;

    rlm_clkgate u_gate_slot (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_se),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slots[e] <= '{
        header:  push_header,
        data:    push_data,
        present: push_present,
        port:    push_port,
        seq:     push_seq,
        pilot:   push_pilot
      };
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_slot(read_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ---------------------------------------------------------------
  // Next word of the head entry
  // ---------------------------------------------------------------
  // Order: header, six configuration words after a window start, then
  // own, neighbor 1 and neighbor 2 elements.
  assign window_start   = header_word[17];
  assign header_pending = head.header && ((header_sent == 3'd0) || (window_start && header_sent != 3'd7));
  assign cells_pending  = head.present & ~cells_sent;

  always_comb begin
    if (cells_pending[0]) begin
      word_cell = 2'd0;
    end else if (cells_pending[1]) begin
      word_cell = 2'd1;
    end else begin
      word_cell = 2'd2;
    end
  end

  always_comb begin
    case (header_sent)
      3'd1:    config_word = {4'd0, window_cfg.n2_en, window_cfg.n1_en, window_cfg.n1_pci, window_cfg.own_pci, KIND_HEADER, 6'd1};
      3'd2:    config_word = {window_cfg.loop_gain, window_cfg.reps, window_cfg.n2_pci, KIND_HEADER, 6'd2};
      3'd3:    config_word = {8'd0, window_cfg.eesm_scale, KIND_HEADER, 6'd3};
      3'd4:    config_word = {8'd0, window_cfg.eesm_beta, KIND_HEADER, 6'd4};
      3'd5:    config_word = {8'd0, window_cfg.qin, KIND_HEADER, 6'd5};
      default: config_word = {8'd0, window_cfg.qout, KIND_HEADER, 6'd6};
    endcase
  end

  // x conj(a + j b) with a = 1 - 2 c(2m), b = 1 - 2 c(2m + 1)
  assign seq_even = head.seq[2*word_cell];
  assign seq_odd  = head.seq[2*word_cell + 1];
  assign in_i     = 17'(signed'(head.data[31:16]));
  assign in_q     = 17'(signed'(head.data[15:0]));
  assign term_ii  = seq_even ? -in_i : in_i;
  assign term_iq  = seq_odd ? -in_q : in_q;
  assign term_qq  = seq_even ? -in_q : in_q;
  assign term_qi  = seq_odd ? in_i : -in_i;
  assign sum_i    = term_ii + term_iq;
  assign sum_q    = term_qq + term_qi;

  // The sums wrap at 17 bits: only a full-scale input on both rails
  // reaches 2^16, and bits [16:5] are the same either way.
  assign out_i        = 12'(sum_i >>> 5);
  assign out_q        = 12'(sum_q >>> 5);
  assign element_word = {out_i, out_q, word_cell, head.port[word_cell], head.pilot};

  always_comb begin
    if (header_pending && header_sent == 3'd0) begin
      word = header_word;
    end else if (header_pending) begin
      word = config_word;
    end else begin
      word = element_word;
    end
  end

  assign last_word = header_pending
                   ? (head.present == 3'd0 && (!window_start || header_sent == 3'd6))
                   : ((cells_pending & ~(3'b001 << word_cell)) == 3'd0);
  assign advance   = (count != '0) && (!wr_valid || wr_ready);
  assign pop       = advance && last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_sent <= 3'd0;
      cells_sent  <= 3'd0;
    end else if (clear || pop) begin
      header_sent <= 3'd0;
      cells_sent  <= 3'd0;
    end else if (advance && header_pending) begin
      header_sent <= header_sent + 3'd1;
    end else if (advance) begin
      cells_sent <= cells_sent | (3'b001 << word_cell);
    end
  end

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (clear) begin
      wr_valid <= 1'b0;
    end else if (!wr_valid || wr_ready) begin
      wr_valid <= (count != '0);
    end
  end

  logic data_clk;

  rlm_clkgate u_gate_wr_data (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_se),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= word;
  end

endmodule
