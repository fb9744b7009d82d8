// ------------------------------------------------------------------
// rlm_sram_dp.sv
// Two-port SRAM wrapper with memory test engine
// ------------------------------------------------------------------

module rlm_sram_dp (
  input  logic        clk_a,
  input  logic        write_a,
  input  logic [7:0]  addr_a,
  input  logic [31:0] wdata_a,
  input  logic        clk_b,
  input  logic        rst_b_sync_n,
  input  logic        read_b,
  input  logic [7:0]  addr_b,
  output logic [31:0] rdata_b,
  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail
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

  // Test position: pass 0 March C- through port A, pass 1 March C-
  // through port B, pass 2 address-in-data from port A to port B
  logic [7:0]  count;
  logic [2:0]  element;
  logic        second_op;
  logic [1:0]  pass;

  // Operation decode
  logic        transfer;
  logic        down;
  logic        single_op;
  logic        op_write;
  logic        op_value;
  logic        op_port_b;
  logic        address_last;
  logic        element_last;
  logic        pass_last;
  logic [7:0]  op_addr;

  // Registered BIST pins, shared address and data for both ports
  logic        bist_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_transfer;
  logic [31:0] bist_din;

  // Read check pipeline
  logic        check_a_sample;
  logic        check_a_compare;
  logic        check_b_sample;
  logic        check_b_compare;
  logic [7:0]  addr_sample;
  logic [7:0]  addr_compare;
  logic        value_sample;
  logic        value_compare;
  logic        transfer_sample;
  logic        transfer_compare;
  logic [31:0] expected;
  logic        mismatch;

  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic [31:0] rdata_a_q;
  logic [31:0] rdata_b_q;

  // ---------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------
  // Port A is written only. write_a must be low while bist_run is high,
  // which the flush of the write side guarantees; it is not gated here
  // because bist_run belongs to clk_b.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (write_a),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (addr_a),
    .A_DIN       (wdata_a),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_b),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_b),
    .B_MEN       (read_b && !bist_run),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (addr_b),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_b),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read registers directly at the macro outputs. Port A's output moves
  // only in a test, when its clock is the BIST clock.
  always_ff @(posedge clk_b) begin
    rdata_b_q <= dout_b;
    rdata_a_q <= dout_a;
  end

  assign rdata_b = rdata_b_q;

  // ---------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------
  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0. Address-in-data elements, all up: 0 write A,
  // 1 read B, 2 write A inverted, 3 read B inverted.
  assign transfer     = (pass == 2'd2);
  assign down         = !transfer && ((element == 3'd3) || (element == 3'd4));
  assign single_op    = transfer || (element == 3'd0) || (element == 3'd5);
  assign op_write     = transfer ? !element[0]
                              : ((element == 3'd0) || (second_op && (element != 3'd5)));
  assign op_value     = transfer ? element[1]
                              : op_write ? ((element == 3'd1) || (element == 3'd3))
                                         : ((element == 3'd2) || (element == 3'd4));
  assign op_port_b    = transfer ? !op_write : pass[0];
  assign op_addr      = down ? ~count : count;
  assign address_last = single_op || second_op;
  assign element_last = address_last && (&count);
  assign pass_last    = element_last && (element == (transfer ? 3'd3 : 3'd5));

  always_ff @(posedge clk_b) begin
    if (state == IDLE) begin
      count     <= '0;
      element   <= 3'd0;
      second_op <= 1'b0;
      pass      <= 2'd0;
    end else if (state == RUN) begin
      second_op <= !address_last;
      if (address_last) begin
        count <= count + 1'b1;
      end
      if (pass_last) begin
        element <= 3'd0;
        pass    <= pass + 2'd1;
      end else if (element_last) begin
        element <= element + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------
  // One BIST_EN for both ports. It may change only with every memory
  // enable low in the cycle before and after, per the SRAM datasheet.
  // bist_run holds port B's functional enable low, the write side is
  // flushed, and the BIST enables are low in the first RUN cycle and
  // from DRAIN on.
  always_ff @(posedge clk_b or negedge rst_b_sync_n) begin
    if (!rst_b_sync_n) begin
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
          if (pass_last && transfer) begin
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
  always_ff @(posedge clk_b or negedge rst_b_sync_n) begin
    if (!rst_b_sync_n) begin
      bist_a_men <= 1'b0;
      bist_a_wen <= 1'b0;
      bist_a_ren <= 1'b0;
      bist_b_men <= 1'b0;
      bist_b_wen <= 1'b0;
      bist_b_ren <= 1'b0;
    end else begin
      bist_a_men <= (state == RUN) && !op_port_b;
      bist_a_wen <= (state == RUN) && !op_port_b && op_write;
      bist_a_ren <= (state == RUN) && !op_port_b && !op_write;
      bist_b_men <= (state == RUN) && op_port_b;
      bist_b_wen <= (state == RUN) && op_port_b && op_write;
      bist_b_ren <= (state == RUN) && op_port_b && !op_write;
    end
  end

  always_ff @(posedge clk_b) begin
    bist_addr     <= op_addr;
    bist_value    <= op_value;
    bist_transfer <= transfer;
  end

  assign bist_din = ({4{bist_addr}} & {32{bist_transfer}}) ^ {32{bist_value}};

  // ---------------------------------------------------------------
  // Compare at the read registers
  // ---------------------------------------------------------------
  always_ff @(posedge clk_b or negedge rst_b_sync_n) begin
    if (!rst_b_sync_n) begin
      check_a_sample  <= 1'b0;
      check_a_compare <= 1'b0;
      check_b_sample  <= 1'b0;
      check_b_compare <= 1'b0;
    end else begin
      check_a_sample  <= bist_a_ren;
      check_a_compare <= check_a_sample;
      check_b_sample  <= bist_b_ren;
      check_b_compare <= check_b_sample;
    end
  end

  always_ff @(posedge clk_b) begin
    addr_sample      <= bist_addr;
    addr_compare     <= addr_sample;
    value_sample     <= bist_value;
    value_compare    <= value_sample;
    transfer_sample  <= bist_transfer;
    transfer_compare <= transfer_sample;
  end

  assign expected = ({4{addr_compare}} & {32{transfer_compare}}) ^ {32{value_compare}};
  assign mismatch = (check_a_compare && (rdata_a_q != expected))
                 || (check_b_compare && (rdata_b_q != expected));

  always_ff @(posedge clk_b or negedge rst_b_sync_n) begin
    if (!rst_b_sync_n) begin
      bist_fail <= 1'b0;
    end else if (state == IDLE && bist_run) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
