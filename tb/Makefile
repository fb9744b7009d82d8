# ------------------------------------------------------------------
# Makefile
# Build and run the rlm testbench with Verilator
# ------------------------------------------------------------------

SHELL := /bin/bash

ROOT  := $(abspath ..)
BUILD := $(ROOT)/build/tb
BENCH := $(BUILD)/obj/Vrlm_tb

TEST   ?= workload
PERIOD ?= 8.695

# The runs of the sign-off command, one plusargs entry of design.json a line
PYTHON ?= python3
DESIGN := $(ROOT)/design.json
RUNS    = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN)

# RTL file list, one path a line from the repository root
RTL_LIST := $(ROOT)/rtl/rlm.f
RTL      ?= $(addprefix $(ROOT)/,$(shell [ -f $(RTL_LIST) ] && sed -e 's/\#.*//' $(RTL_LIST)))

# Kit models: SRAM macros and the cells of the clock wrappers
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS   := $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
            $(SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
            $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
            $(SRAM_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
            $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(CELL_DIR)/sg13g2_stdcell.v \
            $(CELL_DIR)/sg13g2_udp.v

TB := $(ROOT)/tb/rlm_tb.sv

# The sign-off command builds with the same options
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                   -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                   -DFUNCTIONAL --x-initial unique --x-assign unique \
                   --top-module rlm_tb -j 4

.PHONY: bench run all clean FORCE

bench: $(BENCH)

# Rewritten only when the file list changes, so that a change rebuilds
$(BUILD)/files: FORCE
	@mkdir -p $(BUILD)
	@echo "$(RTL) $(MODELS) $(TB)" | cmp -s - $@ || echo "$(RTL) $(MODELS) $(TB)" > $@

$(BENCH): $(TB) $(RTL) $(wildcard $(RTL_LIST)) $(BUILD)/files
	$(if $(strip $(RTL)),,$(error no RTL: $(RTL_LIST) is missing or empty))
	@echo "verilator: building $(BENCH)"
	@cd $(ROOT) && verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o Vrlm_tb \
	    $(RTL) $(MODELS) $(TB) > $(BUILD)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BUILD)/build.log; echo "see $(BUILD)/build.log"; exit 1; }

# One case, with the other plusargs of its run in design.json
run: $(BENCH)
	@cd $(ROOT) && args=$$($(RUNS) | grep -m 1 -E '^\+test=$(TEST)( |$$)'); \
	echo "$(BENCH) +verilator+seed+1 $${args:-+test=$(TEST)} +period_ns=$(PERIOD)"; \
	$(BENCH) +verilator+seed+1 $${args:-+test=$(TEST)} +period_ns=$(PERIOD)

# Every run from the root, with its log in build/tb/ and its time
all: $(BENCH)
	@cd $(ROOT); failed=0; total=0; runs=0; \
	while read -r args; do \
	    runs=$$((runs + 1)); \
	    test=$${args%% *}; test=$${test#+test=}; \
	    log=$(BUILD)/run.$$test.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH) +verilator+seed+1 $$args +period_ns=$(PERIOD) < /dev/null > $$log 2>&1; \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	    total=$$(echo "$$total $$seconds" | awk '{printf "%.1f", $$1 + $$2}'); \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf "%-14s %-5s %7s s%s\n" $$test $$verdict $$seconds "$${args#+test=$$test}"; \
	    [ $$verdict = PASS ] || grep -m 1 'BENCH FAIL' $$log || echo "  $$last"; \
	done < <($(RUNS)); \
	printf "%-14s %-5s %7s s\n" total "" $$total; \
	[ $$runs -gt 0 ] || { echo "no runs read from $(DESIGN)"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed"; exit 1; }

clean:
	rm -rf $(BUILD)/obj $(BUILD)/build.log $(BUILD)/run.*.log

# ---------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------
# Each sed script of tests/cases/bench/ breaks one RTL file, and the
# named run of the bench built on that copy must fail with the text.
BAD_CASES := mbist_wait_12 cordic_stage_clear regs_wait_ack apply_busy_ignored cfg_busy_stuck \
             default_copies_staged release_busy_ignored

BAD_FILE_mbist_wait_12         := rlm_mbist.sv
BAD_RUN_mbist_wait_12          := mbist
BAD_TEXT_mbist_wait_12         := BENCH FAIL coefficient word 0 reads
BAD_FILE_cordic_stage_clear    := rlm_cordic.sv
BAD_RUN_cordic_stage_clear     := framing
BAD_TEXT_cordic_stage_clear    := BENCH FAIL APB read of 0x044
BAD_FILE_regs_wait_ack         := rlm_regs.sv
BAD_RUN_regs_wait_ack          := backpressure
BAD_TEXT_regs_wait_ack         := BENCH FAIL table_wait_reset try 1
BAD_FILE_apply_busy_ignored    := rlm_regs.sv
BAD_RUN_apply_busy_ignored     := rst_apb
BAD_TEXT_apply_busy_ignored    := BENCH FAIL segment 1 record 6: received
BAD_FILE_cfg_busy_stuck        := rlm_ingest.sv
BAD_RUN_cfg_busy_stuck         := rst_apb
BAD_TEXT_cfg_busy_stuck        := BENCH FAIL CTRL.APPLY reads 0 at read
BAD_FILE_default_copies_staged := rlm_regs.sv
BAD_RUN_default_copies_staged  := rst_apb
BAD_TEXT_default_copies_staged := BENCH FAIL segment 1 record 21: received
BAD_FILE_release_busy_ignored  := rlm_regs.sv
BAD_RUN_release_busy_ignored   := rst_apb
BAD_TEXT_release_busy_ignored  := BENCH FAIL segment 1 record 27: received

.PHONY: bad $(addprefix bad-,$(BAD_CASES))

bad: $(addprefix bad-,$(BAD_CASES))

$(addprefix bad-,$(BAD_CASES)): bad-%: $(TB) $(RTL) $(ROOT)/tests/cases/bench/%.sed
	@rm -rf $(BUILD)/bad/$* && mkdir -p $(BUILD)/bad/$*/rtl
	@cp $(RTL) $(BUILD)/bad/$*/rtl/
	@sed -f $(ROOT)/tests/cases/bench/$*.sed $(ROOT)/rtl/$(BAD_FILE_$*) > $(BUILD)/bad/$*/rtl/$(BAD_FILE_$*)
	@! cmp -s $(ROOT)/rtl/$(BAD_FILE_$*) $(BUILD)/bad/$*/rtl/$(BAD_FILE_$*) \
	    || { echo "bad-$*: $*.sed changed nothing"; exit 1; }
	@cd $(ROOT) && verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/bad/$*/obj -o Vrlm_tb \
	    $(addprefix $(BUILD)/bad/$*/rtl/,$(notdir $(RTL))) $(MODELS) $(TB) > $(BUILD)/bad/$*/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BUILD)/bad/$*/build.log; echo "see $(BUILD)/bad/$*/build.log"; exit 1; }
	@cd $(ROOT) && args=$$($(RUNS) | grep -m 1 -E '^\+test=$(BAD_RUN_$*)( |$$)'); \
	$(BUILD)/bad/$*/obj/Vrlm_tb +verilator+seed+1 $${args:-+test=$(BAD_RUN_$*)} +period_ns=$(PERIOD) \
	    < /dev/null > $(BUILD)/bad/$*/run.log 2>&1; \
	grep -m 1 "$(BAD_TEXT_$*)" $(BUILD)/bad/$*/run.log \
	    || { echo "bad-$*: run $(BAD_RUN_$*) did not fail with '$(BAD_TEXT_$*)', see $(BUILD)/bad/$*/run.log"; exit 1; }
	@echo "bad-$*: refused as expected"
