# ------------------------------------------------------------------
# Makefile
# Unit testbench of rlm_ingest
# ------------------------------------------------------------------
ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/rxside/ingest
CASES  := stream framing flush
RTL    := $(addprefix $(ROOT)/rtl/,rlm_pkg.sv rlm_sync.sv rlm_clkgate.sv rlm_ingest_gold_jump.sv \
          rlm_ingest_gold.sv rlm_ingest_writer.sv rlm_ingest.sv)
CELLS  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

.PHONY: all run cases jump clean

all: run

$(BUILD)/obj/Vtb_ingest: $(RTL) tb_ingest.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_ingest \
	  -Mdir $(BUILD)/obj $(RTL) tb_ingest.sv $(CELLS) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

cases: ingest_ref.py
	python3 ingest_ref.py $(BUILD)

jump:
	python3 $(ROOT)/scripts/gen_gold_jump.py --check

run: $(BUILD)/obj/Vtb_ingest jump cases
	@status=0; for c in $(CASES); do \
	  printf '%-8s ' $$c; \
	  $(BUILD)/obj/Vtb_ingest +case=$(BUILD)/$$c > $(BUILD)/$$c.log 2>&1; \
	  grep -E '^(words|TEST)' $(BUILD)/$$c.log | tr '\n' ' '; echo; \
	  grep -q '^TEST PASS' $(BUILD)/$$c.log || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
