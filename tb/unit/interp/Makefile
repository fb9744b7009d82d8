# ------------------------------------------------------------------
# Makefile
# Unit testbench of the interpolator at LANES = 1 to 4
# ------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   := $(ROOT)/build/interp
BENCH   := $(ROOT)/tb/unit/interp
VECTORS := $(BUILD)/vectors
PYTHON  ?= python3

SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist \
          RM_IHPSG13_1P_256x32_c2_bm_bist \
          RM_IHPSG13_1P_256x48_c2_bm_bist \
          RM_IHPSG13_1P_512x32_c2_bm_bist

RTL := $(addprefix $(ROOT)/rtl/,rlm_pkg.sv rlm_clkgate.sv rlm_sram_sp.sv rlm_interp_lane.sv \
         rlm_interp_queue.sv rlm_interp_fill.sv rlm_interp.sv)

CELL   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS := $(CELL)/sg13g2_udp.v $(CELL)/sg13g2_stdcell.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(foreach m,$(MACROS),$(SRAM)/$(m).v)

VERILATOR_FLAGS := --binary --timing -j 4 +define+FUNCTIONAL --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

LANE_VALUES := 1 2 3 4

.PHONY: all vectors lint synth clean
.SECONDARY:

# ---------------------------------------------------------------
# Runs: every LANES value must print its PASS line
# ---------------------------------------------------------------
all: $(foreach l,$(LANE_VALUES),$(BUILD)/lanes$(l)/run.log)
	@status=0; \
	for l in $(LANE_VALUES); do \
	  if grep -q "^INTERP LANES=$$l PASS" $(BUILD)/lanes$$l/run.log; then \
	    grep "^INTERP LANES=$$l PASS" $(BUILD)/lanes$$l/run.log; \
	  else \
	    echo "INTERP LANES=$$l FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD)/lanes%/run.log: $(BUILD)/lanes%/Vtb_interp $(VECTORS)/params.hex
	$< +vectors=$(VECTORS) > $@ 2>&1 || true
	@grep -v "^$$" $@ | grep -v "^- " | tail -n 12

$(BUILD)/lanes%/Vtb_interp: $(RTL) $(BENCH)/tb_interp.sv
	@mkdir -p $(BUILD)/lanes$*
	verilator $(VERILATOR_FLAGS) -GLANES=$* --top-module tb_interp \
	  -Mdir $(BUILD)/lanes$*/obj -o ../Vtb_interp $(MODELS) $(RTL) $(BENCH)/tb_interp.sv \
	  > $(BUILD)/lanes$*/build.log 2>&1 || (tail -n 30 $(BUILD)/lanes$*/build.log; exit 1)

vectors: $(VECTORS)/params.hex

$(VECTORS)/params.hex: $(BENCH)/gen_vectors.py $(ROOT)/model/rlm_model.py
	$(PYTHON) $(BENCH)/gen_vectors.py $(VECTORS)

# ---------------------------------------------------------------
# Lint and generic synthesis per LANES value
# ---------------------------------------------------------------
# The gates' kit cell is read as its port list (scripts/lint/kit_cells.sv).
UNIT := $(ROOT)/scripts/lint/kit_cells.sv $(addprefix $(ROOT)/rtl/,rlm_pkg.sv rlm_clkgate.sv \
          rlm_interp_lane.sv rlm_interp_queue.sv rlm_interp_fill.sv rlm_interp.sv)

lint:
	@for l in $(LANE_VALUES); do \
	  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -GLANES=$$l --top-module rlm_interp \
	    $(ROOT)/scripts/lint/waivers.vlt $(UNIT) \
	    || exit 1; \
	  yosys -q -p "read_slang -G LANES=$$l $(UNIT) --top rlm_interp; hierarchy -top rlm_interp; \
	    proc; check -assert" || exit 1; \
	  echo "lint LANES=$$l clean"; \
	done

synth:
	@mkdir -p $(BUILD)
	@for l in $(LANE_VALUES); do \
	  yosys -q -l $(BUILD)/synth_lanes$$l.log -p "read_slang -G LANES=$$l $(UNIT) --top rlm_interp; \
	    synth -flatten -top rlm_interp; stat" > /dev/null || exit 1; \
	  printf "LANES=%s " $$l; grep -E "^ +[0-9]+ +cells$$|Number of cells" $(BUILD)/synth_lanes$$l.log | tail -n 1; \
	done

clean:
	rm -rf $(BUILD)/lanes* $(VECTORS) $(BUILD)/synth_lanes*.log
