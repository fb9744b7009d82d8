# ------------------------------------------------------------------
# Makefile
# Unit tests of the clocking, reset and memory test RTL
# ------------------------------------------------------------------

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/infra
BENCH := $(ROOT)/tb/unit/infra

STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS  := RM_IHPSG13_1P_256x16_c2_bm_bist \
           RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_256x48_c2_bm_bist \
           RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist

RTL := $(addprefix $(ROOT)/rtl/,rlm_sync.sv rlm_reset_sync.sv rlm_clkgate.sv \
         rlm_clkmux.sv rlm_clkctl.sv rlm_sram_sp.sv rlm_sram_dp.sv rlm_mbist.sv)

# Kit models: cells with their primitives, SRAMs in functional mode
MODELS := $(STDCELL)/verilog/sg13g2_udp.v \
          $(STDCELL)/verilog/sg13g2_stdcell.v \
          $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(foreach m,$(MACROS),$(SRAM)/verilog/$(m).v)

VERILATOR_FLAGS := --binary --timing -j 4 +define+FUNCTIONAL --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

BENCHES := rlm_clkctl_tb rlm_mbist_tb

.PHONY: all icarus lint check $(BENCHES)

all: $(BENCHES)

# ---------------------------------------------------------------
# Benches: a run passes only when its last line is BENCH PASS
# ---------------------------------------------------------------
$(BENCHES): %: $(BUILD)/%/V%
	cd $(ROOT) && $(BUILD)/$@/V$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E "ERROR|BENCH" $(BUILD)/$@.log | tail -20; \
	  test $$status -eq 0 && test "$$(grep -v '^- ' $(BUILD)/$@.log | tail -1)" = "BENCH PASS"

$(BUILD)/%/V%: $(BENCH)/%.sv $(RTL)
	@mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --top-module $* --Mdir $(BUILD)/$* \
	  $(BENCH)/$*.sv $(RTL) $(MODELS) > $(BUILD)/$*.build.log 2>&1 \
	  || (tail -40 $(BUILD)/$*.build.log; false)

# ---------------------------------------------------------------
# Four-state runs of the same benches. Icarus evaluates the right side
# of a forced expression only once, so the bridged and swapped faults
# of the memory bench act as stuck bits here.
# ---------------------------------------------------------------
icarus:
	@mkdir -p $(BUILD)/icarus
	@for bench in $(BENCHES); do \
	  iverilog -g2012 -DFUNCTIONAL -s $$bench -o $(BUILD)/icarus/$$bench.vvp \
	    $(BENCH)/$$bench.sv $(RTL) $(MODELS) 2>&1 | grep -v "sorry" ; \
	  (cd $(ROOT) && vvp -n $(BUILD)/icarus/$$bench.vvp > $(BUILD)/icarus/$$bench.log 2>&1); \
	  grep -E "ERROR|BENCH" $(BUILD)/icarus/$$bench.log | tail -20; \
	  grep -q "^BENCH PASS" $(BUILD)/icarus/$$bench.log || exit 1; \
	  grep -q "ERROR\|BENCH FAIL" $(BUILD)/icarus/$$bench.log && exit 1; \
	done; true

# ---------------------------------------------------------------
# Lint and elaboration of every module
# ---------------------------------------------------------------
TOPS := rlm_sync rlm_reset_sync rlm_clkgate rlm_clkmux rlm_clkctl rlm_sram_dp rlm_mbist
SP_SIZES := 256:16 256:32 256:48 512:32
LIBERTY := $(STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)

# The reset synchronizer uses its raw reset both as a clear and as data
# on purpose (SYNCASYNCNET); any other warning in the RTL fails.
LINT_FLAGS := --lint-only -Wall -Wno-fatal --timescale 1ns/1ps -Wno-TIMESCALEMOD +define+FUNCTIONAL
LINT_KNOWN := SYNCASYNCNET: .*/rlm_reset_sync.sv

lint:
	@mkdir -p $(BUILD)
	@for target in $(TOPS) $(addprefix rlm_sram_sp:,$(SP_SIZES)); do \
	  top=$${target%%:*}; size=$${target#*:}; params=""; \
	  if [ "$$top" != "$$target" ]; then params="-GWORDS=$${size%:*} -GBITS=$${size#*:}"; fi; \
	  log=$(BUILD)/lint_$$(echo $$target | tr ':' '_').log; \
	  verilator $(LINT_FLAGS) --top-module $$top $$params $(RTL) $(addprefix -v ,$(MODELS)) > $$log 2>&1 \
	    || { grep "^%Error" $$log | head; tail -3 $$log; exit 1; }; \
	  found=$$(grep "^%Warning[^ ]* [^ ]*/rlm_[a-z_]*\.sv:" $$log | grep -v "$(LINT_KNOWN)"); \
	  if [ -n "$$found" ]; then echo "$$found"; exit 1; fi; \
	  echo "lint $$top $$params: clean"; \
	done

check:
	@mkdir -p $(BUILD)
	@for top in $(TOPS); do \
	  yosys -q -l $(BUILD)/check_$$top.log -p "read_liberty -lib $(LIBERTY); \
	    read_slang $(RTL) --top $$top; hierarchy -top $$top; proc; check -assert" \
	    && echo "check $$top: no problems" || exit 1; \
	done
	@for size in $(SP_SIZES); do \
	  words=$${size%:*}; bits=$${size#*:}; \
	  yosys -q -l $(BUILD)/check_sp_$${words}x$${bits}.log -p "read_liberty -lib $(LIBERTY); \
	    read_slang $(RTL) --top rlm_sram_sp -G WORDS=$$words -G BITS=$$bits; \
	    hierarchy -top rlm_sram_sp; proc; check -assert" \
	    && echo "check rlm_sram_sp $$words x $$bits: no problems" || exit 1; \
	done
