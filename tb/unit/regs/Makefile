# ------------------------------------------------------------------
# Makefile
# Unit testbench of rlm_regs
# ------------------------------------------------------------------
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/rxside/regs
RTL   := $(addprefix $(ROOT)/rtl/,rlm_pkg.sv rlm_sync.sv rlm_clkgate.sv rlm_regs_rx_agent.sv \
         rlm_regs_dsp_agent.sv rlm_regs.sv)
CELLS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SEEDS := 1 2 3

.PHONY: all run clean

all: run

$(BUILD)/obj/Vtb_regs: $(RTL) tb_regs.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_regs \
	  -Mdir $(BUILD)/obj $(RTL) tb_regs.sv $(CELLS) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

run: $(BUILD)/obj/Vtb_regs
	@status=0; for s in $(SEEDS); do \
	  printf 'seed %s  ' $$s; \
	  $(BUILD)/obj/Vtb_regs +verilator+seed+$$s > $(BUILD)/seed$$s.log 2>&1; \
	  grep -E '^TEST' $(BUILD)/seed$$s.log | tr '\n' ' '; echo; \
	  grep -q '^TEST PASS' $(BUILD)/seed$$s.log || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
