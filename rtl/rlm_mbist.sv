// ------------------------------------------------------------------
// rlm_mbist.sv
// Memory test controller
// ------------------------------------------------------------------

module rlm_mbist #(
  parameter int MEMORIES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_start,
  input  logic [MEMORIES-1:0] memory_done,
  input  logic [MEMORIES-1:0] memory_fail,
  output logic                hold,
  output logic                bist_run,
  output logic                bist_done,
  output logic                bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    FLUSH,
    RUN,
    RELEASE
  } state_t;

  state_t     state;
  logic       start_previous;
  logic       start;
  logic [3:0] wait_count;

  // Rising edge of the synchronized start. The previous value resets
  // high, so that a start held high through a reset does not start a test.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= bist_start;
    end
  end

  assign start = bist_start && !start_previous;

  // The flush is held 16 cycles before the engines start, so that the rx
  // side has taken it through its synchronizer at two dsp cycles per rx
  // cycle. The outputs are flops because hold crosses into rx_clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 4'd0;
      hold       <= 1'b0;
      bist_run   <= 1'b0;
      bist_done  <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= FLUSH;
            wait_count <= 4'd15;
            hold       <= 1'b1;
            bist_done  <= 1'b0;
            bist_fail  <= 1'b0;
          end
        end
        FLUSH: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state    <= RUN;
            bist_run <= 1'b1;
          end
        end
        RUN: begin
          if (&memory_done) begin
            state      <= RELEASE;
            wait_count <= 4'd3;
            bist_run   <= 1'b0;
          end
        end
        default: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state     <= IDLE;
            hold      <= 1'b0;
            bist_done <= 1'b1;
            bist_fail <= |memory_fail;
          end
        end
      endcase
    end
  end

endmodule
