# ------------------------------------------------------------------
# Makefile
# Combiner unit testbench and loop-bound measurement
# ------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/combiner
CASES   := $(BUILD)/cases
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON  ?= python3

RTL     := $(ROOT)/rtl/rlm_pkg.sv \
           $(ROOT)/rtl/rlm_clkgate.sv \
           $(ROOT)/rtl/rlm_sincos.sv \
           $(ROOT)/rtl/rlm_cordic.sv \
           $(ROOT)/rtl/rlm_combiner.sv \
           $(ROOT)/rtl/rlm_sram_sp.sv
CELL    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACROS  := $(CELL)/sg13g2_udp.v $(CELL)/sg13g2_stdcell.v \
           $(KIT)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
           $(KIT)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
           $(KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
           $(KIT)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
           $(KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH   := rlm_combiner_tb.sv
BINARY  := $(BUILD)/obj/Vrlm_combiner_tb

.PHONY: all cases test loop-bound loop-bound-bad clean

all: test

$(BINARY): $(RTL) $(BENCH)
	@test -d "$(KIT)" || { echo "kit SRAM models not found in $(KIT)"; exit 1; }
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  +define+FUNCTIONAL --top-module rlm_combiner_tb -Mdir $(BUILD)/obj \
	  $(RTL) $(MACROS) $(BENCH) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(BUILD)/verilator.log; exit 1; }

cases: combiner_cases.py $(ROOT)/model/rlm_model.py
	$(PYTHON) combiner_cases.py $(CASES) r1 r4 resync

test: $(BINARY) cases
	$(BINARY) +cases=$(CASES)/r1,$(CASES)/r4,$(CASES)/resync

loop-bound: $(BINARY) cases
	$(BINARY) +cases=$(CASES)/r1,$(CASES)/r4

# A limit of 12 cycles, below the measured bound, must be refused.
loop-bound-bad: $(BINARY) cases
	@if $(BINARY) +cases=$(CASES)/r1,$(CASES)/r4 +loop_limit=12 > $(BUILD)/loop_bound_bad.log 2>&1; then \
	    echo "loop-bound-bad: a 12-cycle limit was accepted"; exit 1; \
	fi
	@grep "LOOP_BOUND max=.* limit=12 FAIL" $(BUILD)/loop_bound_bad.log
	@echo "loop-bound-bad: refused as expected"

clean:
	rm -rf $(BUILD)/obj $(CASES) $(BUILD)/verilator.log
