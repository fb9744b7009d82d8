# ------------------------------------------------------------------
# Makefile
# Unit testbench of rlm_ingest_gold
# ------------------------------------------------------------------
ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/unit_gold
SEEDS    := 1 2 3
RTL      := $(addprefix $(ROOT)/rtl/,rlm_ingest_gold_jump.sv rlm_ingest_gold.sv)
GATE_RTL := $(ROOT)/rtl/rlm_clkgate.sv
GATE_SED := $(ROOT)/tests/cases/gold/gate_clock_stuck.sed
FLAGS    := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_gold

.PHONY: all run bad clean
.DELETE_ON_ERROR:

all: run

$(BUILD)/obj/Vtb_gold: $(GATE_RTL) $(RTL) tb_gold.sv
	mkdir -p $(BUILD)
	verilator $(FLAGS) -Mdir $(BUILD)/obj $(GATE_RTL) $(RTL) tb_gold.sv \
	  > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

# A run passes when its last line before Verilator's report is TEST PASS
run: $(BUILD)/obj/Vtb_gold
	@status=0; for s in $(SEEDS); do \
	  printf 'seed %s  ' $$s; \
	  $(BUILD)/obj/Vtb_gold +verilator+seed+$$s > $(BUILD)/seed$$s.log 2>&1 || status=1; \
	  grep -E '^(trials|TEST)' $(BUILD)/seed$$s.log | tr '\n' ' '; echo; \
	  test "$$(grep -v '^- ' $(BUILD)/seed$$s.log | tail -1)" = "TEST PASS" || status=1; \
	done; exit $$status

# ---------------------------------------------------------------
# Mutant of the gate gen_ready[0].u_gate_x2_ready
# ---------------------------------------------------------------
$(BUILD)/bad/rlm_clkgate.sv: $(GATE_RTL) $(GATE_SED)
	mkdir -p $(BUILD)/bad
	sed -f $(GATE_SED) $(GATE_RTL) > $@
	@! cmp -s $(GATE_RTL) $@ || { echo "bad: $(notdir $(GATE_SED)) changed nothing"; exit 1; }

$(BUILD)/bad/obj/Vtb_gold: $(BUILD)/bad/rlm_clkgate.sv $(RTL) tb_gold.sv
	verilator $(FLAGS) -Mdir $(BUILD)/bad/obj $(BUILD)/bad/rlm_clkgate.sv $(RTL) tb_gold.sv \
	  > $(BUILD)/bad/build.log 2>&1 || (cat $(BUILD)/bad/build.log; exit 1)

# Every seed must fail on window reads alone, with the mutant in place
bad: $(BUILD)/bad/obj/Vtb_gold
	@for s in $(SEEDS); do \
	  log=$(BUILD)/bad/seed$$s.log; \
	  $(BUILD)/bad/obj/Vtb_gold +verilator+seed+$$s > $$log 2>&1; \
	  test "$$(grep -c '^MUTANT clock stuck at 1 in tb_gold\.dut\.gen_ready\[0\]\.u_gate_x2_ready$$' $$log)" = 1 \
	    || { echo "bad: seed $$s did not run the mutant of gen_ready[0].u_gate_x2_ready, see $$log"; exit 1; }; \
	  grep -q '^TEST FAIL' $$log && grep -q '^FAIL window ' $$log \
	    || { echo "bad: seed $$s was not refused on a window read, see $$log"; exit 1; }; \
	  ! grep '^FAIL' $$log | grep -v -q '^FAIL window ' \
	    || { echo "bad: seed $$s failed on more than window reads, see $$log"; exit 1; }; \
	  printf 'seed %s  ' $$s; grep -m 1 '^FAIL window ' $$log; \
	done
	@echo "bad: refused as expected"

clean:
	rm -rf $(BUILD)
