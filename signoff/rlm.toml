# ------------------------------------------------------------------
# rlm.toml
# Sign-off configuration of the rlm block
# ------------------------------------------------------------------

include = "signoff/rlm.limits.toml"
design  = "design.json"

# About 95,000 cells and eight macros: the tools' time-outs are stretched
patience = 4

[files]
synth = "build/flow/rlm/synth.v"
odb   = "build/flow/rlm/final.odb"
gds   = "build/flow/rlm/final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rlm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlm_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rlm_capture.sdc"]

# ---------------------------------------------------------------
# Test-mode bench
# ---------------------------------------------------------------
# Shift and capture windows with scan_se changing in either phase of the
# fast clock; the functional bench never leaves functional mode.
[[extra_bench]]
top      = "rlm_test_tb"
files    = ["tb/rlm_test_tb.sv"]
plusargs = ["+se_phase=0", "+se_phase=1"]

# ---------------------------------------------------------------
# Goals
# ---------------------------------------------------------------
# Workload power of the clock-gated design with a tree sized to its
# loads; release 1.1 took 97.63 mW (run 16)
[[goal]]
figure = "power_mw"
max    = 50

# ---------------------------------------------------------------
# Kit macros
# ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_se = 0, test_mode = 0 }
ports  = ["scan_si", "scan_so"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement"

# ---------------------------------------------------------------
# Drivers and loads of ports that no locked budget covers
# ---------------------------------------------------------------
[[timing.port]]
name    = "*_clk"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "rst_*"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "test_*"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "bist_*"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "elem_*"
modes   = ["shift"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "ind_*"
modes   = ["shift"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "apb_p*"
modes   = ["shift", "capture"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "scan_s*"
modes   = ["func", "capture"]
driver  = "sg13g2_buf_2"
load_ff = 20

# ---------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits [1:0] are ignored (interface, register map)"

[[allow]]
what   = "constant_output"
names  = ["ind_data[60]"]
reason = "record bit 60 is zero by the record format (specification, section 8.4); once the output queue is clock-gated its flop loads a constant on every edge, and synthesis ties the port low"

# ---------------------------------------------------------------
# Registers that synthesis merges
# ---------------------------------------------------------------
# Each names the RTL registers that the netlist lacks, so that their
# readers are compared over random cycles.
[[retimed]]
registers = ["hdr_half", "sf_half", "ctbl_we", "ctbl_addr",
             "ctbl_wdata[0]", "ctbl_wdata[1]", "ctbl_wdata[2]", "ctbl_wdata[3]", "ctbl_wdata[4]",
             "ctbl_wdata[5]", "ctbl_wdata[6]", "ctbl_wdata[7]", "ctbl_wdata[8]", "ctbl_wdata[9]",
             "ctbl_wdata[10]", "ctbl_wdata[11]", "ctbl_wdata[12]", "ctbl_wdata[13]", "ctbl_wdata[14]",
             "btbl_wdata[15]",
             "noise_rd_prb[1]", "noise_rd_prb[2]", "noise_rd_prb[3]",
             "u_combiner.rotator_valid", "u_combiner.rotator_second", "u_combiner.rotator_imag",
             "u_interf.second_cycle", "u_interf.stage1[9]", "u_interf.stage2[9]", "u_interf.stage3[9]"]
reason = "each equals another register in every cycle, and synthesis keeps only that one (current_subframe[0], sf_subframe[0] and own_history in u_combiner, btbl_we, btbl_addr, btbl_wdata[0] to [14] and ctbl_wdata[15] in the dsp agent, avg_rd_group in u_mapper, issue_history in u_interf)"

[[retimed]]
registers = ["sp_wdata[13]", "sp_wdata[14]", "sp_wdata[30]", "sp_wdata[31]",
             "u_combiner.u_cordic.x[0][16]", "u_combiner.u_cordic.x[0][17]",
             "u_combiner.u_cordic.y[0][16]", "u_combiner.u_cordic.y[0][17]",
             "u_mapper.output_queue[88]", "u_mapper.output_queue[89]", "u_mapper.output_queue[90]",
             "u_mapper.output_queue[91]", "u_mapper.output_queue[92]", "u_mapper.output_queue[93]",
             "u_mapper.output_queue[94]"]
reason = "copies of a sign bit in a sign extension, which synthesis merges into sp_wdata[15] and [29], x[0][15], y[0][15] and output_queue[95]"

[[retimed]]
registers = ["u_combiner.u_cordic.angle[3]", "u_combiner.u_cordic.angle[4]", "u_combiner.u_cordic.angle[5]",
             "u_combiner.u_cordic.angle[6]", "u_combiner.u_cordic.angle[7]", "u_combiner.u_cordic.angle[8]",
             "u_combiner.u_cordic.angle[9]", "u_combiner.u_cordic.angle[10]", "u_combiner.u_cordic.angle[12]"]
reason = "the first stage's angle bits 3 to 13 follow from the sign of its second step alone (bit 11) or its inverse (bit 13), so synthesis keeps those two"

[[retimed]]
registers = ["u_ingest.header_word[6]", "u_ingest.header_word[7]", "u_ingest.u_gold.c_init[0]"]
reason = "loaded only with a constant 1 and never reset, so synthesis ties the readers to 1"

# ---------------------------------------------------------------
# Crossings, functional mode
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
to     = ["u_bist_start_sync.stage0"]
reason = "tester input, two flops into dsp_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest.cfg_ack", "u_ingest.cfg_busy", "u_mbist.bist_done", "u_mbist.bist_fail", "u_mbist.hold",
          "u_regs.cfg_req", "u_regs.dsp_request", "u_regs.rx_request",
          "u_regs.u_dsp_agent.ack", "u_regs.u_dsp_agent.busy", "u_regs.u_rx_agent.ack", "u_regs.u_rx_agent.busy",
          "u_xbuf.rd_follow", "u_xbuf.rd_request", "u_xbuf.wr_follow", "u_xbuf.wr_request"]
reason = "level handshakes of the register agents and the configuration transfer with their busy levels, the MBIST status and the buffer flushes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_xbuf.read_gray", "u_xbuf.write_gray"]
reason = "Gray-coded pointers of the crossing buffer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_wdata", "u_regs.request_write", "u_regs.request_table",
          "u_regs.request_index", "u_regs.request_select"]
reason = "request words held by the APB side until the agent's acknowledge returns; the agents sample them after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_dsp_agent.value", "u_regs.u_dsp_agent.error", "u_regs.u_rx_agent.value"]
reason = "read data held by the agent after it toggles its acknowledge; the APB side takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg"]
reason = "configuration words held while the synchronized transfer request is open; ingest takes them at a window start"

[[crossing]]
scheme = "other"
from   = ["u_xbuf_ram.u_macro.A_DOUT"]
to     = ["u_xbuf_ram.rdata_a_q"]
reason = "port A read data is launched by A_BIST_CLK (dsp_clk) while the MBIST drives port A, but the kit's Liberty gives A_DOUT arcs only from A_CLK; outside BIST nothing reads rdata_a_q"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_dsp_n", "rst_rx_n", "rst_apb_n"]
reason = "asserted asynchronously, released through the two-flop release and edge synchronizers of each domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_rst_dsp.u_release_sync.q", "u_rst_rx.u_release_sync.q"]
reason = "the dsp and rx domain resets, synchronized into the APB domain for the status register"

# ---------------------------------------------------------------
# Crossings, capture mode
# ---------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_dsp_n", "rst_rx_n", "rst_apb_n"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives every reset directly"

[[crossing]]
scheme = "static"
modes  = ["capture"]
from   = ["test_occ_sel"]
reason = "selects the capture domain and is held for the whole pattern"

[[crossing]]
scheme = "static"
modes  = ["capture"]
from   = ["apb_paddr", "apb_penable", "apb_psel", "apb_pwdata", "apb_pwrite", "u_regs.cfg"]
reason = "the APB domain runs on scan_clk, which is held low through a capture window, and the bus is idle in test mode"

# ---------------------------------------------------------------
# Decks
# ---------------------------------------------------------------
# The kit's extra rules are left out, as a release run does for a block
# of over 10,000 cells; with them the deck took over an hour (run 4).
[decks]
extra_rules = false

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
# Feed points where the chip's TopMetal2 straps cross the TopMetal1
# pins, written by scripts/power_sources.tcl (make power-sources).
[power]
sources.VDD = [
    ["TopMetal1", 47.880, 50.000],
    ["TopMetal1", 47.880, 250.000],
    ["TopMetal1", 47.880, 450.000],
    ["TopMetal1", 47.880, 650.000],
    ["TopMetal1", 47.880, 850.000],
    ["TopMetal1", 47.880, 1050.000],
    ["TopMetal1", 47.880, 1250.000],
    ["TopMetal1", 47.880, 1450.000],
    ["TopMetal1", 98.280, 50.000],
    ["TopMetal1", 98.280, 250.000],
    ["TopMetal1", 98.280, 450.000],
    ["TopMetal1", 98.280, 650.000],
    ["TopMetal1", 98.280, 850.000],
    ["TopMetal1", 98.280, 1050.000],
    ["TopMetal1", 98.280, 1250.000],
    ["TopMetal1", 98.280, 1450.000],
    ["TopMetal1", 148.680, 50.000],
    ["TopMetal1", 148.680, 250.000],
    ["TopMetal1", 148.680, 450.000],
    ["TopMetal1", 148.680, 650.000],
    ["TopMetal1", 148.680, 850.000],
    ["TopMetal1", 148.680, 1050.000],
    ["TopMetal1", 148.680, 1250.000],
    ["TopMetal1", 148.680, 1450.000],
    ["TopMetal1", 199.080, 50.000],
    ["TopMetal1", 199.080, 250.000],
    ["TopMetal1", 199.080, 450.000],
    ["TopMetal1", 199.080, 650.000],
    ["TopMetal1", 199.080, 850.000],
    ["TopMetal1", 199.080, 1050.000],
    ["TopMetal1", 199.080, 1250.000],
    ["TopMetal1", 199.080, 1450.000],
    ["TopMetal1", 249.480, 50.000],
    ["TopMetal1", 249.480, 250.000],
    ["TopMetal1", 249.480, 450.000],
    ["TopMetal1", 249.480, 650.000],
    ["TopMetal1", 249.480, 850.000],
    ["TopMetal1", 249.480, 1050.000],
    ["TopMetal1", 249.480, 1250.000],
    ["TopMetal1", 249.480, 1450.000],
    ["TopMetal1", 299.880, 50.000],
    ["TopMetal1", 299.880, 250.000],
    ["TopMetal1", 299.880, 450.000],
    ["TopMetal1", 299.880, 650.000],
    ["TopMetal1", 299.880, 850.000],
    ["TopMetal1", 299.880, 1050.000],
    ["TopMetal1", 299.880, 1250.000],
    ["TopMetal1", 299.880, 1450.000],
    ["TopMetal1", 350.280, 50.000],
    ["TopMetal1", 350.280, 250.000],
    ["TopMetal1", 350.280, 450.000],
    ["TopMetal1", 350.280, 650.000],
    ["TopMetal1", 350.280, 850.000],
    ["TopMetal1", 350.280, 1050.000],
    ["TopMetal1", 350.280, 1250.000],
    ["TopMetal1", 350.280, 1450.000],
    ["TopMetal1", 400.680, 50.000],
    ["TopMetal1", 400.680, 250.000],
    ["TopMetal1", 400.680, 450.000],
    ["TopMetal1", 400.680, 650.000],
    ["TopMetal1", 400.680, 850.000],
    ["TopMetal1", 400.680, 1050.000],
    ["TopMetal1", 400.680, 1250.000],
    ["TopMetal1", 400.680, 1450.000],
    ["TopMetal1", 451.080, 50.000],
    ["TopMetal1", 451.080, 250.000],
    ["TopMetal1", 451.080, 450.000],
    ["TopMetal1", 451.080, 650.000],
    ["TopMetal1", 451.080, 850.000],
    ["TopMetal1", 451.080, 1050.000],
    ["TopMetal1", 451.080, 1250.000],
    ["TopMetal1", 451.080, 1450.000],
    ["TopMetal1", 501.480, 50.000],
    ["TopMetal1", 501.480, 250.000],
    ["TopMetal1", 501.480, 450.000],
    ["TopMetal1", 501.480, 650.000],
    ["TopMetal1", 501.480, 850.000],
    ["TopMetal1", 501.480, 1050.000],
    ["TopMetal1", 501.480, 1250.000],
    ["TopMetal1", 501.480, 1450.000],
    ["TopMetal1", 551.880, 50.000],
    ["TopMetal1", 551.880, 250.000],
    ["TopMetal1", 551.880, 450.000],
    ["TopMetal1", 551.880, 650.000],
    ["TopMetal1", 551.880, 850.000],
    ["TopMetal1", 551.880, 1050.000],
    ["TopMetal1", 551.880, 1250.000],
    ["TopMetal1", 551.880, 1450.000],
    ["TopMetal1", 602.280, 50.000],
    ["TopMetal1", 602.280, 250.000],
    ["TopMetal1", 602.280, 450.000],
    ["TopMetal1", 602.280, 650.000],
    ["TopMetal1", 602.280, 850.000],
    ["TopMetal1", 602.280, 1050.000],
    ["TopMetal1", 602.280, 1250.000],
    ["TopMetal1", 602.280, 1450.000],
    ["TopMetal1", 652.680, 50.000],
    ["TopMetal1", 652.680, 250.000],
    ["TopMetal1", 652.680, 450.000],
    ["TopMetal1", 652.680, 650.000],
    ["TopMetal1", 652.680, 850.000],
    ["TopMetal1", 652.680, 1050.000],
    ["TopMetal1", 652.680, 1250.000],
    ["TopMetal1", 652.680, 1450.000],
    ["TopMetal1", 703.080, 50.000],
    ["TopMetal1", 703.080, 250.000],
    ["TopMetal1", 703.080, 450.000],
    ["TopMetal1", 703.080, 650.000],
    ["TopMetal1", 703.080, 850.000],
    ["TopMetal1", 703.080, 1050.000],
    ["TopMetal1", 703.080, 1250.000],
    ["TopMetal1", 703.080, 1450.000],
    ["TopMetal1", 753.480, 50.000],
    ["TopMetal1", 753.480, 250.000],
    ["TopMetal1", 753.480, 450.000],
    ["TopMetal1", 753.480, 650.000],
    ["TopMetal1", 753.480, 850.000],
    ["TopMetal1", 753.480, 1050.000],
    ["TopMetal1", 753.480, 1250.000],
    ["TopMetal1", 753.480, 1450.000],
    ["TopMetal1", 803.880, 50.000],
    ["TopMetal1", 803.880, 250.000],
    ["TopMetal1", 803.880, 450.000],
    ["TopMetal1", 803.880, 650.000],
    ["TopMetal1", 803.880, 850.000],
    ["TopMetal1", 803.880, 1050.000],
    ["TopMetal1", 803.880, 1250.000],
    ["TopMetal1", 803.880, 1450.000],
    ["TopMetal1", 854.280, 50.000],
    ["TopMetal1", 854.280, 250.000],
    ["TopMetal1", 854.280, 450.000],
    ["TopMetal1", 854.280, 650.000],
    ["TopMetal1", 854.280, 850.000],
    ["TopMetal1", 854.280, 1050.000],
    ["TopMetal1", 854.280, 1250.000],
    ["TopMetal1", 854.280, 1450.000],
    ["TopMetal1", 904.680, 50.000],
    ["TopMetal1", 904.680, 250.000],
    ["TopMetal1", 904.680, 450.000],
    ["TopMetal1", 904.680, 650.000],
    ["TopMetal1", 904.680, 850.000],
    ["TopMetal1", 904.680, 1050.000],
    ["TopMetal1", 904.680, 1250.000],
    ["TopMetal1", 904.680, 1450.000],
    ["TopMetal1", 955.080, 50.000],
    ["TopMetal1", 955.080, 250.000],
    ["TopMetal1", 955.080, 450.000],
    ["TopMetal1", 955.080, 650.000],
    ["TopMetal1", 955.080, 850.000],
    ["TopMetal1", 955.080, 1050.000],
    ["TopMetal1", 955.080, 1250.000],
    ["TopMetal1", 955.080, 1450.000],
    ["TopMetal1", 1005.480, 50.000],
    ["TopMetal1", 1005.480, 250.000],
    ["TopMetal1", 1005.480, 450.000],
    ["TopMetal1", 1005.480, 650.000],
    ["TopMetal1", 1005.480, 850.000],
    ["TopMetal1", 1005.480, 1050.000],
    ["TopMetal1", 1005.480, 1250.000],
    ["TopMetal1", 1005.480, 1450.000],
    ["TopMetal1", 1055.880, 50.000],
    ["TopMetal1", 1055.880, 250.000],
    ["TopMetal1", 1055.880, 450.000],
    ["TopMetal1", 1055.880, 650.000],
    ["TopMetal1", 1055.880, 850.000],
    ["TopMetal1", 1055.880, 1050.000],
    ["TopMetal1", 1055.880, 1250.000],
    ["TopMetal1", 1055.880, 1450.000],
    ["TopMetal1", 1106.280, 50.000],
    ["TopMetal1", 1106.280, 250.000],
    ["TopMetal1", 1106.280, 450.000],
    ["TopMetal1", 1106.280, 650.000],
    ["TopMetal1", 1106.280, 850.000],
    ["TopMetal1", 1106.280, 1050.000],
    ["TopMetal1", 1106.280, 1250.000],
    ["TopMetal1", 1106.280, 1450.000],
    ["TopMetal1", 1156.680, 50.000],
    ["TopMetal1", 1156.680, 250.000],
    ["TopMetal1", 1156.680, 450.000],
    ["TopMetal1", 1156.680, 650.000],
    ["TopMetal1", 1156.680, 850.000],
    ["TopMetal1", 1156.680, 1050.000],
    ["TopMetal1", 1156.680, 1250.000],
    ["TopMetal1", 1156.680, 1450.000],
    ["TopMetal1", 1207.080, 50.000],
    ["TopMetal1", 1207.080, 250.000],
    ["TopMetal1", 1207.080, 450.000],
    ["TopMetal1", 1207.080, 650.000],
    ["TopMetal1", 1207.080, 850.000],
    ["TopMetal1", 1207.080, 1050.000],
    ["TopMetal1", 1207.080, 1250.000],
    ["TopMetal1", 1207.080, 1450.000],
    ["TopMetal1", 1257.480, 50.000],
    ["TopMetal1", 1257.480, 250.000],
    ["TopMetal1", 1257.480, 450.000],
    ["TopMetal1", 1257.480, 650.000],
    ["TopMetal1", 1257.480, 850.000],
    ["TopMetal1", 1257.480, 1050.000],
    ["TopMetal1", 1257.480, 1250.000],
    ["TopMetal1", 1257.480, 1450.000],
    ["TopMetal1", 1307.880, 50.000],
    ["TopMetal1", 1307.880, 250.000],
    ["TopMetal1", 1307.880, 450.000],
    ["TopMetal1", 1307.880, 650.000],
    ["TopMetal1", 1307.880, 850.000],
    ["TopMetal1", 1307.880, 1050.000],
    ["TopMetal1", 1307.880, 1250.000],
    ["TopMetal1", 1307.880, 1450.000],
    ["TopMetal1", 1358.280, 50.000],
    ["TopMetal1", 1358.280, 250.000],
    ["TopMetal1", 1358.280, 450.000],
    ["TopMetal1", 1358.280, 650.000],
    ["TopMetal1", 1358.280, 850.000],
    ["TopMetal1", 1358.280, 1050.000],
    ["TopMetal1", 1358.280, 1250.000],
    ["TopMetal1", 1358.280, 1450.000],
    ["TopMetal1", 1408.680, 50.000],
    ["TopMetal1", 1408.680, 250.000],
    ["TopMetal1", 1408.680, 450.000],
    ["TopMetal1", 1408.680, 650.000],
    ["TopMetal1", 1408.680, 850.000],
    ["TopMetal1", 1408.680, 1050.000],
    ["TopMetal1", 1408.680, 1250.000],
    ["TopMetal1", 1408.680, 1450.000],
    ["TopMetal1", 1459.080, 50.000],
    ["TopMetal1", 1459.080, 250.000],
    ["TopMetal1", 1459.080, 450.000],
    ["TopMetal1", 1459.080, 650.000],
    ["TopMetal1", 1459.080, 850.000],
    ["TopMetal1", 1459.080, 1050.000],
    ["TopMetal1", 1459.080, 1250.000],
    ["TopMetal1", 1459.080, 1450.000],
    ["TopMetal1", 1509.480, 50.000],
    ["TopMetal1", 1509.480, 250.000],
    ["TopMetal1", 1509.480, 450.000],
    ["TopMetal1", 1509.480, 650.000],
    ["TopMetal1", 1509.480, 850.000],
    ["TopMetal1", 1509.480, 1050.000],
    ["TopMetal1", 1509.480, 1250.000],
    ["TopMetal1", 1509.480, 1450.000],
    ["TopMetal1", 1559.880, 50.000],
    ["TopMetal1", 1559.880, 250.000],
    ["TopMetal1", 1559.880, 450.000],
    ["TopMetal1", 1559.880, 650.000],
    ["TopMetal1", 1559.880, 850.000],
    ["TopMetal1", 1559.880, 1050.000],
    ["TopMetal1", 1559.880, 1250.000],
    ["TopMetal1", 1559.880, 1450.000],
    ["TopMetal1", 1610.280, 50.000],
    ["TopMetal1", 1610.280, 250.000],
    ["TopMetal1", 1610.280, 450.000],
    ["TopMetal1", 1610.280, 650.000],
    ["TopMetal1", 1610.280, 850.000],
    ["TopMetal1", 1610.280, 1050.000],
    ["TopMetal1", 1610.280, 1250.000],
    ["TopMetal1", 1610.280, 1450.000],
    ["TopMetal1", 1660.680, 50.000],
    ["TopMetal1", 1660.680, 250.000],
    ["TopMetal1", 1660.680, 450.000],
    ["TopMetal1", 1660.680, 650.000],
    ["TopMetal1", 1660.680, 850.000],
    ["TopMetal1", 1660.680, 1050.000],
    ["TopMetal1", 1660.680, 1250.000],
    ["TopMetal1", 1660.680, 1450.000],
    ["TopMetal1", 1711.080, 50.000],
    ["TopMetal1", 1711.080, 250.000],
    ["TopMetal1", 1711.080, 450.000],
    ["TopMetal1", 1711.080, 650.000],
    ["TopMetal1", 1711.080, 850.000],
    ["TopMetal1", 1711.080, 1050.000],
    ["TopMetal1", 1711.080, 1250.000],
    ["TopMetal1", 1711.080, 1450.000],
    ["TopMetal1", 1761.480, 250.000],
    ["TopMetal1", 1761.480, 450.000],
    ["TopMetal1", 1761.480, 650.000],
    ["TopMetal1", 1761.480, 850.000],
    ["TopMetal1", 1761.480, 1050.000],
    ["TopMetal1", 1761.480, 1250.000],
    ["TopMetal1", 1761.480, 1450.000],
    ["TopMetal1", 1811.880, 250.000],
    ["TopMetal1", 1811.880, 450.000],
    ["TopMetal1", 1811.880, 650.000],
    ["TopMetal1", 1811.880, 850.000],
    ["TopMetal1", 1811.880, 1050.000],
    ["TopMetal1", 1811.880, 1250.000],
    ["TopMetal1", 1811.880, 1450.000],
    ["TopMetal1", 1862.280, 250.000],
    ["TopMetal1", 1862.280, 450.000],
    ["TopMetal1", 1862.280, 650.000],
    ["TopMetal1", 1862.280, 850.000],
    ["TopMetal1", 1862.280, 1050.000],
    ["TopMetal1", 1862.280, 1250.000],
    ["TopMetal1", 1862.280, 1450.000],
    ["TopMetal1", 1912.680, 250.000],
    ["TopMetal1", 1912.680, 450.000],
    ["TopMetal1", 1912.680, 650.000],
    ["TopMetal1", 1912.680, 850.000],
    ["TopMetal1", 1912.680, 1050.000],
    ["TopMetal1", 1912.680, 1250.000],
    ["TopMetal1", 1912.680, 1450.000]
]
sources.VSS = [
    ["TopMetal1", 22.680, 150.000],
    ["TopMetal1", 22.680, 350.000],
    ["TopMetal1", 22.680, 550.000],
    ["TopMetal1", 22.680, 750.000],
    ["TopMetal1", 22.680, 950.000],
    ["TopMetal1", 22.680, 1150.000],
    ["TopMetal1", 22.680, 1350.000],
    ["TopMetal1", 22.680, 1550.000],
    ["TopMetal1", 73.080, 150.000],
    ["TopMetal1", 73.080, 350.000],
    ["TopMetal1", 73.080, 550.000],
    ["TopMetal1", 73.080, 750.000],
    ["TopMetal1", 73.080, 950.000],
    ["TopMetal1", 73.080, 1150.000],
    ["TopMetal1", 73.080, 1350.000],
    ["TopMetal1", 73.080, 1550.000],
    ["TopMetal1", 123.480, 150.000],
    ["TopMetal1", 123.480, 350.000],
    ["TopMetal1", 123.480, 550.000],
    ["TopMetal1", 123.480, 750.000],
    ["TopMetal1", 123.480, 950.000],
    ["TopMetal1", 123.480, 1150.000],
    ["TopMetal1", 123.480, 1350.000],
    ["TopMetal1", 123.480, 1550.000],
    ["TopMetal1", 173.880, 150.000],
    ["TopMetal1", 173.880, 350.000],
    ["TopMetal1", 173.880, 550.000],
    ["TopMetal1", 173.880, 750.000],
    ["TopMetal1", 173.880, 950.000],
    ["TopMetal1", 173.880, 1150.000],
    ["TopMetal1", 173.880, 1350.000],
    ["TopMetal1", 173.880, 1550.000],
    ["TopMetal1", 224.280, 150.000],
    ["TopMetal1", 224.280, 350.000],
    ["TopMetal1", 224.280, 550.000],
    ["TopMetal1", 224.280, 750.000],
    ["TopMetal1", 224.280, 950.000],
    ["TopMetal1", 224.280, 1150.000],
    ["TopMetal1", 224.280, 1350.000],
    ["TopMetal1", 224.280, 1550.000],
    ["TopMetal1", 274.680, 150.000],
    ["TopMetal1", 274.680, 350.000],
    ["TopMetal1", 274.680, 550.000],
    ["TopMetal1", 274.680, 750.000],
    ["TopMetal1", 274.680, 950.000],
    ["TopMetal1", 274.680, 1150.000],
    ["TopMetal1", 274.680, 1350.000],
    ["TopMetal1", 274.680, 1550.000],
    ["TopMetal1", 325.080, 150.000],
    ["TopMetal1", 325.080, 350.000],
    ["TopMetal1", 325.080, 550.000],
    ["TopMetal1", 325.080, 750.000],
    ["TopMetal1", 325.080, 950.000],
    ["TopMetal1", 325.080, 1150.000],
    ["TopMetal1", 325.080, 1350.000],
    ["TopMetal1", 325.080, 1550.000],
    ["TopMetal1", 375.480, 150.000],
    ["TopMetal1", 375.480, 350.000],
    ["TopMetal1", 375.480, 550.000],
    ["TopMetal1", 375.480, 750.000],
    ["TopMetal1", 375.480, 950.000],
    ["TopMetal1", 375.480, 1150.000],
    ["TopMetal1", 375.480, 1350.000],
    ["TopMetal1", 375.480, 1550.000],
    ["TopMetal1", 425.880, 150.000],
    ["TopMetal1", 425.880, 350.000],
    ["TopMetal1", 425.880, 550.000],
    ["TopMetal1", 425.880, 750.000],
    ["TopMetal1", 425.880, 950.000],
    ["TopMetal1", 425.880, 1150.000],
    ["TopMetal1", 425.880, 1350.000],
    ["TopMetal1", 425.880, 1550.000],
    ["TopMetal1", 476.280, 150.000],
    ["TopMetal1", 476.280, 350.000],
    ["TopMetal1", 476.280, 550.000],
    ["TopMetal1", 476.280, 750.000],
    ["TopMetal1", 476.280, 950.000],
    ["TopMetal1", 476.280, 1150.000],
    ["TopMetal1", 476.280, 1350.000],
    ["TopMetal1", 476.280, 1550.000],
    ["TopMetal1", 526.680, 150.000],
    ["TopMetal1", 526.680, 350.000],
    ["TopMetal1", 526.680, 550.000],
    ["TopMetal1", 526.680, 750.000],
    ["TopMetal1", 526.680, 950.000],
    ["TopMetal1", 526.680, 1150.000],
    ["TopMetal1", 526.680, 1350.000],
    ["TopMetal1", 526.680, 1550.000],
    ["TopMetal1", 577.080, 150.000],
    ["TopMetal1", 577.080, 350.000],
    ["TopMetal1", 577.080, 550.000],
    ["TopMetal1", 577.080, 750.000],
    ["TopMetal1", 577.080, 950.000],
    ["TopMetal1", 577.080, 1150.000],
    ["TopMetal1", 577.080, 1350.000],
    ["TopMetal1", 577.080, 1550.000],
    ["TopMetal1", 627.480, 150.000],
    ["TopMetal1", 627.480, 350.000],
    ["TopMetal1", 627.480, 550.000],
    ["TopMetal1", 627.480, 750.000],
    ["TopMetal1", 627.480, 950.000],
    ["TopMetal1", 627.480, 1150.000],
    ["TopMetal1", 627.480, 1350.000],
    ["TopMetal1", 627.480, 1550.000],
    ["TopMetal1", 677.880, 150.000],
    ["TopMetal1", 677.880, 350.000],
    ["TopMetal1", 677.880, 550.000],
    ["TopMetal1", 677.880, 750.000],
    ["TopMetal1", 677.880, 950.000],
    ["TopMetal1", 677.880, 1150.000],
    ["TopMetal1", 677.880, 1350.000],
    ["TopMetal1", 677.880, 1550.000],
    ["TopMetal1", 728.280, 150.000],
    ["TopMetal1", 728.280, 350.000],
    ["TopMetal1", 728.280, 550.000],
    ["TopMetal1", 728.280, 750.000],
    ["TopMetal1", 728.280, 950.000],
    ["TopMetal1", 728.280, 1150.000],
    ["TopMetal1", 728.280, 1350.000],
    ["TopMetal1", 728.280, 1550.000],
    ["TopMetal1", 778.680, 150.000],
    ["TopMetal1", 778.680, 350.000],
    ["TopMetal1", 778.680, 550.000],
    ["TopMetal1", 778.680, 750.000],
    ["TopMetal1", 778.680, 950.000],
    ["TopMetal1", 778.680, 1150.000],
    ["TopMetal1", 778.680, 1350.000],
    ["TopMetal1", 778.680, 1550.000],
    ["TopMetal1", 829.080, 150.000],
    ["TopMetal1", 829.080, 350.000],
    ["TopMetal1", 829.080, 550.000],
    ["TopMetal1", 829.080, 750.000],
    ["TopMetal1", 829.080, 950.000],
    ["TopMetal1", 829.080, 1150.000],
    ["TopMetal1", 829.080, 1350.000],
    ["TopMetal1", 829.080, 1550.000],
    ["TopMetal1", 879.480, 150.000],
    ["TopMetal1", 879.480, 350.000],
    ["TopMetal1", 879.480, 550.000],
    ["TopMetal1", 879.480, 750.000],
    ["TopMetal1", 879.480, 950.000],
    ["TopMetal1", 879.480, 1150.000],
    ["TopMetal1", 879.480, 1350.000],
    ["TopMetal1", 879.480, 1550.000],
    ["TopMetal1", 929.880, 150.000],
    ["TopMetal1", 929.880, 350.000],
    ["TopMetal1", 929.880, 550.000],
    ["TopMetal1", 929.880, 750.000],
    ["TopMetal1", 929.880, 950.000],
    ["TopMetal1", 929.880, 1150.000],
    ["TopMetal1", 929.880, 1350.000],
    ["TopMetal1", 929.880, 1550.000],
    ["TopMetal1", 980.280, 150.000],
    ["TopMetal1", 980.280, 350.000],
    ["TopMetal1", 980.280, 550.000],
    ["TopMetal1", 980.280, 750.000],
    ["TopMetal1", 980.280, 950.000],
    ["TopMetal1", 980.280, 1150.000],
    ["TopMetal1", 980.280, 1350.000],
    ["TopMetal1", 980.280, 1550.000],
    ["TopMetal1", 1030.680, 150.000],
    ["TopMetal1", 1030.680, 350.000],
    ["TopMetal1", 1030.680, 550.000],
    ["TopMetal1", 1030.680, 750.000],
    ["TopMetal1", 1030.680, 950.000],
    ["TopMetal1", 1030.680, 1150.000],
    ["TopMetal1", 1030.680, 1350.000],
    ["TopMetal1", 1030.680, 1550.000],
    ["TopMetal1", 1081.080, 150.000],
    ["TopMetal1", 1081.080, 350.000],
    ["TopMetal1", 1081.080, 550.000],
    ["TopMetal1", 1081.080, 750.000],
    ["TopMetal1", 1081.080, 950.000],
    ["TopMetal1", 1081.080, 1150.000],
    ["TopMetal1", 1081.080, 1350.000],
    ["TopMetal1", 1081.080, 1550.000],
    ["TopMetal1", 1131.480, 150.000],
    ["TopMetal1", 1131.480, 350.000],
    ["TopMetal1", 1131.480, 550.000],
    ["TopMetal1", 1131.480, 750.000],
    ["TopMetal1", 1131.480, 950.000],
    ["TopMetal1", 1131.480, 1150.000],
    ["TopMetal1", 1131.480, 1350.000],
    ["TopMetal1", 1131.480, 1550.000],
    ["TopMetal1", 1181.880, 150.000],
    ["TopMetal1", 1181.880, 350.000],
    ["TopMetal1", 1181.880, 550.000],
    ["TopMetal1", 1181.880, 750.000],
    ["TopMetal1", 1181.880, 950.000],
    ["TopMetal1", 1181.880, 1150.000],
    ["TopMetal1", 1181.880, 1350.000],
    ["TopMetal1", 1181.880, 1550.000],
    ["TopMetal1", 1232.280, 150.000],
    ["TopMetal1", 1232.280, 350.000],
    ["TopMetal1", 1232.280, 550.000],
    ["TopMetal1", 1232.280, 750.000],
    ["TopMetal1", 1232.280, 950.000],
    ["TopMetal1", 1232.280, 1150.000],
    ["TopMetal1", 1232.280, 1350.000],
    ["TopMetal1", 1232.280, 1550.000],
    ["TopMetal1", 1282.680, 150.000],
    ["TopMetal1", 1282.680, 350.000],
    ["TopMetal1", 1282.680, 550.000],
    ["TopMetal1", 1282.680, 750.000],
    ["TopMetal1", 1282.680, 950.000],
    ["TopMetal1", 1282.680, 1150.000],
    ["TopMetal1", 1282.680, 1350.000],
    ["TopMetal1", 1282.680, 1550.000],
    ["TopMetal1", 1333.080, 150.000],
    ["TopMetal1", 1333.080, 350.000],
    ["TopMetal1", 1333.080, 550.000],
    ["TopMetal1", 1333.080, 750.000],
    ["TopMetal1", 1333.080, 950.000],
    ["TopMetal1", 1333.080, 1150.000],
    ["TopMetal1", 1333.080, 1350.000],
    ["TopMetal1", 1333.080, 1550.000],
    ["TopMetal1", 1383.480, 150.000],
    ["TopMetal1", 1383.480, 350.000],
    ["TopMetal1", 1383.480, 550.000],
    ["TopMetal1", 1383.480, 750.000],
    ["TopMetal1", 1383.480, 950.000],
    ["TopMetal1", 1383.480, 1150.000],
    ["TopMetal1", 1383.480, 1350.000],
    ["TopMetal1", 1383.480, 1550.000],
    ["TopMetal1", 1433.880, 150.000],
    ["TopMetal1", 1433.880, 350.000],
    ["TopMetal1", 1433.880, 550.000],
    ["TopMetal1", 1433.880, 750.000],
    ["TopMetal1", 1433.880, 950.000],
    ["TopMetal1", 1433.880, 1150.000],
    ["TopMetal1", 1433.880, 1350.000],
    ["TopMetal1", 1433.880, 1550.000],
    ["TopMetal1", 1484.280, 150.000],
    ["TopMetal1", 1484.280, 350.000],
    ["TopMetal1", 1484.280, 550.000],
    ["TopMetal1", 1484.280, 750.000],
    ["TopMetal1", 1484.280, 950.000],
    ["TopMetal1", 1484.280, 1150.000],
    ["TopMetal1", 1484.280, 1350.000],
    ["TopMetal1", 1484.280, 1550.000],
    ["TopMetal1", 1534.680, 150.000],
    ["TopMetal1", 1534.680, 350.000],
    ["TopMetal1", 1534.680, 550.000],
    ["TopMetal1", 1534.680, 750.000],
    ["TopMetal1", 1534.680, 950.000],
    ["TopMetal1", 1534.680, 1150.000],
    ["TopMetal1", 1534.680, 1350.000],
    ["TopMetal1", 1534.680, 1550.000],
    ["TopMetal1", 1585.080, 150.000],
    ["TopMetal1", 1585.080, 350.000],
    ["TopMetal1", 1585.080, 550.000],
    ["TopMetal1", 1585.080, 750.000],
    ["TopMetal1", 1585.080, 950.000],
    ["TopMetal1", 1585.080, 1150.000],
    ["TopMetal1", 1585.080, 1350.000],
    ["TopMetal1", 1585.080, 1550.000],
    ["TopMetal1", 1635.480, 150.000],
    ["TopMetal1", 1635.480, 350.000],
    ["TopMetal1", 1635.480, 550.000],
    ["TopMetal1", 1635.480, 750.000],
    ["TopMetal1", 1635.480, 950.000],
    ["TopMetal1", 1635.480, 1150.000],
    ["TopMetal1", 1635.480, 1350.000],
    ["TopMetal1", 1635.480, 1550.000],
    ["TopMetal1", 1685.880, 150.000],
    ["TopMetal1", 1685.880, 350.000],
    ["TopMetal1", 1685.880, 550.000],
    ["TopMetal1", 1685.880, 750.000],
    ["TopMetal1", 1685.880, 950.000],
    ["TopMetal1", 1685.880, 1150.000],
    ["TopMetal1", 1685.880, 1350.000],
    ["TopMetal1", 1685.880, 1550.000],
    ["TopMetal1", 1736.280, 150.000],
    ["TopMetal1", 1736.280, 350.000],
    ["TopMetal1", 1736.280, 550.000],
    ["TopMetal1", 1736.280, 750.000],
    ["TopMetal1", 1736.280, 950.000],
    ["TopMetal1", 1736.280, 1150.000],
    ["TopMetal1", 1736.280, 1350.000],
    ["TopMetal1", 1736.280, 1550.000],
    ["TopMetal1", 1786.680, 350.000],
    ["TopMetal1", 1786.680, 550.000],
    ["TopMetal1", 1786.680, 750.000],
    ["TopMetal1", 1786.680, 950.000],
    ["TopMetal1", 1786.680, 1150.000],
    ["TopMetal1", 1786.680, 1350.000],
    ["TopMetal1", 1786.680, 1550.000],
    ["TopMetal1", 1837.080, 350.000],
    ["TopMetal1", 1837.080, 550.000],
    ["TopMetal1", 1837.080, 750.000],
    ["TopMetal1", 1837.080, 950.000],
    ["TopMetal1", 1837.080, 1150.000],
    ["TopMetal1", 1837.080, 1350.000],
    ["TopMetal1", 1837.080, 1550.000],
    ["TopMetal1", 1887.480, 350.000],
    ["TopMetal1", 1887.480, 550.000],
    ["TopMetal1", 1887.480, 750.000],
    ["TopMetal1", 1887.480, 950.000],
    ["TopMetal1", 1887.480, 1150.000],
    ["TopMetal1", 1887.480, 1350.000],
    ["TopMetal1", 1887.480, 1550.000],
    ["TopMetal1", 1937.880, 350.000],
    ["TopMetal1", 1937.880, 550.000],
    ["TopMetal1", 1937.880, 750.000],
    ["TopMetal1", 1937.880, 950.000],
    ["TopMetal1", 1937.880, 1150.000],
    ["TopMetal1", 1937.880, 1350.000],
    ["TopMetal1", 1937.880, 1550.000]
]
