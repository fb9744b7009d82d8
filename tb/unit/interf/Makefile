# ------------------------------------------------------------------
# Makefile
# Unit test of the interference estimator
# ------------------------------------------------------------------

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/mapper/interf
BENCH := $(ROOT)/tb/unit/interf
SEED  ?= 1

SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL  := $(ROOT)/rtl/rlm_pkg.sv $(ROOT)/rtl/rlm_clkgate.sv $(ROOT)/rtl/rlm_sram_sp.sv $(ROOT)/rtl/rlm_interf.sv

# Every size of the wrapper is elaborated, so every macro model is read
MODELS := $(CELL)/sg13g2_udp.v $(CELL)/sg13g2_stdcell.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v

VERILATOR_FLAGS := --binary --timing -j 4 +define+FUNCTIONAL --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: run lint

# The run passes only when its last line is BENCH PASS
run: $(BUILD)/Vinterf_tb
	python3 $(BENCH)/gen_interf.py $(BUILD) $(SEED)
	cd $(BUILD) && ./Vinterf_tb +verilator+seed+$(SEED) > run.log 2>&1; status=$$?; \
	  grep -E "ERROR|interf_tb|BENCH" run.log | tail -20; \
	  test $$status -eq 0 && test "$$(grep -v '^- ' run.log | tail -1)" = "BENCH PASS"

$(BUILD)/Vinterf_tb: $(BENCH)/interf_tb.sv $(RTL)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module interf_tb --Mdir $(BUILD) -o Vinterf_tb \
	  $(RTL) $(MODELS) $(BENCH)/interf_tb.sv > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; false)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module rlm_interf $(ROOT)/scripts/lint/waivers.vlt \
	    $(ROOT)/scripts/lint/kit_cells.sv $(ROOT)/rtl/rlm_pkg.sv $(ROOT)/rtl/rlm_clkgate.sv $(ROOT)/rtl/rlm_interf.sv
