# ------------------------------------------------------------------
# Makefile
# Unit testbench of rlm_xbuf
# ------------------------------------------------------------------
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/rxside/xbuf
RTL   := $(ROOT)/rtl/rlm_sync.sv $(ROOT)/rtl/rlm_clkgate.sv $(ROOT)/rtl/rlm_xbuf.sv
CELLS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SEEDS := 1 2 3

.PHONY: all run clean

all: run

$(BUILD)/obj/Vtb_xbuf: $(RTL) tb_xbuf.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_xbuf \
	  -Mdir $(BUILD)/obj $(RTL) tb_xbuf.sv $(CELLS) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

run: $(BUILD)/obj/Vtb_xbuf
	@status=0; for s in $(SEEDS); do \
	  printf 'seed %s  ' $$s; \
	  $(BUILD)/obj/Vtb_xbuf +verilator+seed+$$s > $(BUILD)/seed$$s.log 2>&1; \
	  grep -E '^(flushes|TEST)' $(BUILD)/seed$$s.log | tr '\n' ' '; echo; \
	  grep -q '^TEST PASS' $(BUILD)/seed$$s.log || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
