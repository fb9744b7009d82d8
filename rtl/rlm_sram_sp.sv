// ------------------------------------------------------------------
// rlm_sram_sp.sv
// Single-port SRAM wrapper with March C- engine
// ------------------------------------------------------------------

module rlm_sram_sp #(
  parameter  int WORDS     = 256,
  parameter  int BITS      = 32,
  localparam int ADDR_BITS = (WORDS == 512) ? 9 : 8
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata,
  input  logic                 bist_run,
  output logic                 bist_done,
  output logic                 bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    LEAVE,
    SETTLE,
    DONE
  } state_t;

  state_t state;

  localparam logic [BITS-1:0] ODD_BITS = {(BITS / 2){2'b10}};

  // March position
  logic [ADDR_BITS-1:0] count;
  logic [2:0]           element;
  logic                 second_op;
  logic                 checkerboard;

  // Operation decode
  logic                 down;
  logic                 single_op;
  logic                 op_write;
  logic                 op_value;
  logic                 address_last;
  logic                 element_last;
  logic                 march_last;
  logic [ADDR_BITS-1:0] op_addr;

  // Registered BIST pins
  logic                 bist_en;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_even;
  logic                 bist_board;
  logic [BITS-1:0]      bist_din;

  // Read check pipeline
  logic                 check_sample;
  logic                 check_compare;
  logic                 even_sample;
  logic                 even_compare;
  logic                 board_sample;
  logic                 board_compare;
  logic [BITS-1:0]      expected;
  logic                 mismatch;

  logic                 macro_enable;
  logic [BITS-1:0]      dout;
  logic [BITS-1:0]      rdata_q;

  // ---------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------
  assign macro_enable = enable && !bist_run;

  if (WORDS == 256 && BITS == 16) begin : gen_256x16
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write),
      .A_REN       (!write),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 32) begin : gen_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write),
      .A_REN       (!write),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 48) begin : gen_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write),
      .A_REN       (!write),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 32) begin : gen_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write),
      .A_REN       (!write),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // Read register directly at the macro outputs, shared with the engine
  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

  // ---------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0. The first pass runs on a solid background,
  // the second on a checkerboard.
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign single_op    = (element == 3'd0) || (element == 3'd5);
  assign op_write     = (element == 3'd0) || (second_op && (element != 3'd5));
  assign op_value     = op_write ? ((element == 3'd1) || (element == 3'd3))
                                 : ((element == 3'd2) || (element == 3'd4));
  assign op_addr      = down ? ~count : count;
  assign address_last = single_op || second_op;
  assign element_last = address_last && (&count);
  assign march_last   = element_last && (element == 3'd5);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      count        <= '0;
      element      <= 3'd0;
      second_op    <= 1'b0;
      checkerboard <= 1'b0;
    end else if (state == RUN) begin
      second_op <= !address_last;
      if (address_last) begin
        count <= count + 1'b1;
      end
      if (march_last) begin
        element      <= 3'd0;
        checkerboard <= 1'b1;
      end else if (element_last) begin
        element <= element + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------
  // BIST_EN may change only with both memory enables low in the cycle
  // before and after, per the SRAM datasheet. bist_run holds the
  // functional enable low, and the BIST enable is low in the first RUN
  // cycle and from DRAIN on.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state   <= IDLE;
      bist_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_run) begin
            state   <= RUN;
            bist_en <= 1'b1;
          end
        end
        RUN: begin
          if (march_last && checkerboard) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= LEAVE;
        end
        LEAVE: begin
          state   <= SETTLE;
          bist_en <= 1'b0;
        end
        SETTLE: begin
          state <= DONE;
        end
        default: begin
          if (!bist_run) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign bist_done = (state == DONE);

  // ---------------------------------------------------------------
  // BIST pins
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= (state == RUN);
      bist_wen <= (state == RUN) && op_write;
      bist_ren <= (state == RUN) && !op_write;
    end
  end

  // Checkerboard: odd bits inverted, and the word inverted at odd addresses
  always_ff @(posedge clk) begin
    bist_addr  <= op_addr;
    bist_even  <= op_value ^ (checkerboard && op_addr[0]);
    bist_board <= checkerboard;
  end

  assign bist_din = {BITS{bist_even}} ^ (ODD_BITS & {BITS{bist_board}});

  // ---------------------------------------------------------------
  // Compare at the read register
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      check_sample  <= 1'b0;
      check_compare <= 1'b0;
    end else begin
      check_sample  <= bist_ren;
      check_compare <= check_sample;
    end
  end

  always_ff @(posedge clk) begin
    even_sample   <= bist_even;
    even_compare  <= even_sample;
    board_sample  <= bist_board;
    board_compare <= board_sample;
  end

  assign expected = {BITS{even_compare}} ^ (ODD_BITS & {BITS{board_compare}});
  assign mismatch = check_compare && (rdata_q != expected);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bist_fail <= 1'b0;
    end else if (state == IDLE && bist_run) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
