// ------------------------------------------------------------------
// scan_cut.v
// Small stitched netlist with chain 5 cut
// ------------------------------------------------------------------
// Eight chains on the three roots, one through a buffer and one ending
// in an inverter. The scan input of u_chain5/flop1 is tied low instead
// of taking u_chain5/flop0, so chain 5 has no path to scan_so[5]. Two
// spare flops are held by their own tie cell and stand off the chains.

module rlm (elem_valid, elem_ready, elem_data, elem_symbol, elem_subcarrier, ind_valid, ind_ready,
            ind_data, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata,
            apb_pready, apb_pslverr, dsp_clk, rx_clk, apb_clk, scan_clk, rst_dsp_n, rst_rx_n,
            rst_apb_n, scan_se, scan_si, scan_so, test_mode, test_occ_sel, test_occ_done,
            bist_start, bist_done, bist_fail);
  input         elem_valid;
  output        elem_ready;
  input  [31:0] elem_data;
  input  [7:0]  elem_symbol;
  input  [7:0]  elem_subcarrier;
  output        ind_valid;
  input         ind_ready;
  output [63:0] ind_data;
  input         apb_psel;
  input         apb_penable;
  input         apb_pwrite;
  input  [11:0] apb_paddr;
  input  [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output        apb_pready;
  output        apb_pslverr;
  input         dsp_clk;
  input         rx_clk;
  input         apb_clk;
  input         scan_clk;
  input         rst_dsp_n;
  input         rst_rx_n;
  input         rst_apb_n;
  input         scan_se;
  input  [7:0]  scan_si;
  output [7:0]  scan_so;
  input         test_mode;
  input         test_occ_sel;
  output        test_occ_done;
  input         bist_start;
  output        bist_done;
  output        bist_fail;

  wire tie_low;
  wire shift;
  wire clk_dsp_root;
  wire clk_rx_root;
  wire clk_apb_root;
  wire chain0_q0, chain0_q1, chain0_q2;
  wire chain1_q0, chain1_q1, chain1_q2, chain1_buffered;
  wire chain2_q0, chain2_q1;
  wire chain3_q0, chain3_q1;
  wire chain4_q0, chain4_q1, chain4_q2;
  wire chain5_q0, chain5_q1;
  wire chain6_q0, chain6_q1;
  wire chain7_q0, chain7_q1;
  wire spare_tie;
  wire spare_q0, spare_q1;

  // Roots
  sg13g2_tielo   \u_tie/u_cell (.L_LO(tie_low));
  sg13g2_and2_1  \u_shift/u_cell (.A(test_mode), .B(scan_se), .X(shift));
  sg13g2_mux2_2  \u_clkctl_dsp/u_mux/u_cell (.A0(dsp_clk), .A1(scan_clk), .S(shift), .X(clk_dsp_root));
  sg13g2_mux2_2  \u_clkctl_rx/u_mux/u_cell (.A0(rx_clk), .A1(scan_clk), .S(shift), .X(clk_rx_root));
  sg13g2_mux2_2  \u_clkmux_apb/u_cell (.A0(apb_clk), .A1(scan_clk), .S(test_mode), .X(clk_apb_root));

  // Chains 0 to 3 and 7 on dsp_clk
  sg13g2_sdfrbpq_1 \u_chain0/flop0 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(scan_si[0]), .Q(chain0_q0));
  sg13g2_sdfrbpq_1 \u_chain0/flop1 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(chain0_q0), .Q(chain0_q1));
  sg13g2_sdfrbpq_1 \u_chain0/flop2 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(chain0_q1), .Q(chain0_q2));
  sg13g2_sdfrbpq_1 \u_chain1/flop0 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(scan_si[1]), .Q(chain1_q0));
  sg13g2_sdfrbpq_1 \u_chain1/flop1 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(chain1_q0), .Q(chain1_q1));
  sg13g2_buf_1     \u_chain1/buffer (.A(chain1_q1), .X(chain1_buffered));
  sg13g2_sdfrbpq_1 \u_chain1/flop2 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(chain1_buffered), .Q(chain1_q2));
  sg13g2_sdfrbpq_1 \u_chain2/flop0 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(scan_si[2]), .Q(chain2_q0));
  sg13g2_sdfrbpq_1 \u_chain2/flop1 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(chain2_q0), .Q(chain2_q1));
  sg13g2_inv_1     \u_chain2/inverter (.A(chain2_q1), .Y(scan_so[2]));
  sg13g2_sdfrbpq_1 \u_chain3/flop0 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(scan_si[3]), .Q(chain3_q0));
  sg13g2_sdfrbpq_1 \u_chain3/flop1 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(chain3_q0), .Q(chain3_q1));
  sg13g2_sdfrbpq_1 \u_chain7/flop0 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(scan_si[7]), .Q(chain7_q0));
  sg13g2_sdfrbpq_1 \u_chain7/flop1 (.CLK(clk_dsp_root), .RESET_B(rst_dsp_n), .D(tie_low), .SCE(scan_se), .SCD(chain7_q0), .Q(chain7_q1));

  // Chains 4 and 5 on rx_clk, chain 5 cut
  sg13g2_sdfrbpq_1 \u_chain4/flop0 (.CLK(clk_rx_root), .RESET_B(rst_rx_n), .D(tie_low), .SCE(scan_se), .SCD(scan_si[4]), .Q(chain4_q0));
  sg13g2_sdfrbpq_1 \u_chain4/flop1 (.CLK(clk_rx_root), .RESET_B(rst_rx_n), .D(tie_low), .SCE(scan_se), .SCD(chain4_q0), .Q(chain4_q1));
  sg13g2_sdfrbpq_1 \u_chain4/flop2 (.CLK(clk_rx_root), .RESET_B(rst_rx_n), .D(tie_low), .SCE(scan_se), .SCD(chain4_q1), .Q(chain4_q2));
  sg13g2_sdfrbpq_1 \u_chain5/flop0 (.CLK(clk_rx_root), .RESET_B(rst_rx_n), .D(tie_low), .SCE(scan_se), .SCD(scan_si[5]), .Q(chain5_q0));
  sg13g2_sdfrbpq_1 \u_chain5/flop1 (.CLK(clk_rx_root), .RESET_B(rst_rx_n), .D(tie_low), .SCE(scan_se), .SCD(tie_low), .Q(chain5_q1));

  // Chain 6 on apb_clk
  sg13g2_sdfrbpq_1 \u_chain6/flop0 (.CLK(clk_apb_root), .RESET_B(rst_apb_n), .D(tie_low), .SCE(scan_se), .SCD(scan_si[6]), .Q(chain6_q0));
  sg13g2_sdfrbpq_1 \u_chain6/flop1 (.CLK(clk_apb_root), .RESET_B(rst_apb_n), .D(tie_low), .SCE(scan_se), .SCD(chain6_q0), .Q(chain6_q1));

  // Spares
  sg13g2_tielo     \spare_r00c00_tielo_0 (.L_LO(spare_tie));
  sg13g2_sdfrbpq_1 \spare_r00c00_sdfrbpq_0 (.CLK(spare_tie), .RESET_B(spare_tie), .D(spare_tie), .SCE(spare_tie), .SCD(spare_tie), .Q(spare_q0));
  sg13g2_sdfrbpq_1 \spare_r00c00_sdfrbpq_1 (.CLK(spare_tie), .RESET_B(spare_tie), .D(spare_tie), .SCE(spare_tie), .SCD(spare_tie), .Q(spare_q1));

  // Ports
  assign scan_so[0] = chain0_q2;
  assign scan_so[1] = chain1_q2;
  assign scan_so[3] = chain3_q1;
  assign scan_so[4] = chain4_q2;
  assign scan_so[5] = chain5_q1;
  assign scan_so[6] = chain6_q1;
  assign scan_so[7] = chain7_q1;
  assign elem_ready = tie_low;
  assign ind_valid = tie_low;
  assign ind_data = {64{tie_low}};
  assign apb_prdata = {32{tie_low}};
  assign apb_pready = tie_low;
  assign apb_pslverr = tie_low;
  assign test_occ_done = tie_low;
  assign bist_done = tie_low;
  assign bist_fail = tie_low;

endmodule
