# ------------------------------------------------------------------
# gate_clock_stuck.sed
# x2_ready[0] gate clock stuck at 1, for rlm_clkgate.sv
# ------------------------------------------------------------------
# Only the instance whose path holds gen_ready[0].u_gate_x2_ready
# changes: its gated clock becomes the latched enable, so the bank
# x2_ready[0] loads at the falling edge of its enable's cycle. That
# instance names itself in a MUTANT line at time 0.

/^  assign gclk = clk & enable_latched;$/c\
\  localparam string TARGET = "gen_ready[0].u_gate_x2_ready";\
\
\  bit clock_stuck = 1'b0;\
\
\  initial begin\
\    string path;\
\    path = $sformatf("%m");\
\    for (int i = 0; i + TARGET.len() <= path.len(); i++) begin\
\      if (path.substr(i, i + TARGET.len() - 1) == TARGET) begin\
\        clock_stuck = 1'b1;\
\        $display("MUTANT clock stuck at 1 in %s", path.substr(0, i + TARGET.len() - 1));\
\      end\
\    end\
\  end\
\
\  assign gclk = (clk | clock_stuck) & enable_latched;
