# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the rlm block
# ------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/rlm.toml
RTL      := $(shell sed -e 's/\#.*//' rtl/rlm.f)

.PHONY: help lint model-test cases cases-check units loop-bound bench mutants \
        coverage early ci ci-rtl ci-flow signoff

help:
	@echo "make ci          the checks that CI runs on every landing"
	@echo "make bench       sign-off bench runs on the RTL (lock, design, bench)"
	@echo "make mutants     sign-off mutant runs"
	@echo "make units       unit testbenches"
	@echo "make loop-bound  frequency loop bound of the combiner"
	@echo "make flow-place  synthesis through detailed placement"
	@echo "make early       sign-off constraints check on the placed database"
	@echo "make signoff     every stage to GDS, then the whole sign-off"

# ---------------------------------------------------------------
# RTL and model
# ---------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	    -I$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog \
	    --top-module rlm $(RTL) \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*_c2_bm_bist.v) \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

units:
	@for d in tb/unit/*/; do \
	    echo "== $$d"; $(MAKE) -C $$d || exit 1; \
	done

loop-bound:
	$(MAKE) -C tb/unit/combiner loop-bound

# ---------------------------------------------------------------
# Sign-off command, by group
# ---------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

early: build/flow/rlm/placed.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/rlm/placed.odb --out build/signoff/early

# ---------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------
include flow/flow.mk
include scripts/sim/sim.mk

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
# The RTL checks and the flow run side by side; the early sign-off and
# the netlist simulations follow the placed database.
# The flow runs beside it on four threads, so the simulations get eight.
ci-rtl: model-test cases-check units loop-bound
	$(SIGNOFF) run $(CONFIG) -j 8 --only lock,design,bench,mutants,goals --out build/signoff/ci

ci-flow: flow-ci

ci:
	$(MAKE) -j2 ci-rtl ci-flow
	$(MAKE) early sim-own sim-own-bad
