# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the rlm block
# ------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/rlm.toml
RTL      := $(shell sed -e 's/\#.*//' rtl/rlm.f)

.PHONY: help lint lint-bad model-test bench-bad cases cases-check units gold-bad loop-bound bench mutants \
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
	@echo "make handoff     hand-off views of the final layout, each checked"
	@echo "make handoff-compare  view arcs against the sign-off timing (after make signoff)"
	@echo "make rtl-equiv   RTL against the synthesized netlist, module by module"

# ---------------------------------------------------------------
# RTL and model
# ---------------------------------------------------------------
# Lint reads the RTL, port lists of the two kit cells that it
# instantiates (the cell models are built on primitives, which the
# lint tool does not read) and the kit's models of its SRAM macros.
# scripts/lint/waivers.vlt gives each waiver and its reason.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	    -I$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog --top-module rlm \
	    scripts/lint/waivers.vlt scripts/lint/kit_cells.sv scripts/lint/kit_models.sv $(RTL)

# The waivers name the kit's files and single RTL signals, so a project
# file with an unread input must still fail lint.
lint-bad:
	@if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	    --top-module unused_signal scripts/lint/waivers.vlt tests/cases/lint/unused_signal.sv \
	    > build/lint_bad.log 2>&1; then \
	    echo "lint-bad: the unread input was accepted"; exit 1; \
	fi
	@grep -q "UNUSEDSIGNAL.*spare" build/lint_bad.log || { echo "lint-bad: refused for another reason"; cat build/lint_bad.log; exit 1; }
	@echo "lint-bad: refused as expected"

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

# The Gold generator's bench must refuse the gate mutant of its x2_ready[0] bank
gold-bad:
	$(MAKE) -C tb/unit/gold bad

# The unit benches and the loop bound share the combiner's build, so
# under make -j they run one after the other.
loop-bound: units
	$(MAKE) -C tb/unit/combiner loop-bound

loop-bound-bad: loop-bound
	$(MAKE) -C tb/unit/combiner loop-bound-bad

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
include flow/handoff.mk
include scripts/sim/sim.mk
include scripts/rtl_equiv/rtl_equiv.mk

# Each bad case breaks the RTL as a mutant that once survived did, and
# the bench must fail on it.
bench-bad:
	$(MAKE) -C tb bad

# ---------------------------------------------------------------
# Enable duty of the register banks on the workload
# ---------------------------------------------------------------
# Each bank's load duty and each SRAM port's select duty, measured on
# the generic netlist of DUTY_SRC/rtl/rlm.f (default this tree) under
# the workload run (scripts/enable_duty/run.sh). The bad cases are in
# tests/cases/duty/.
DUTY_SRC ?= .
DUTY_OUT ?= build/duty

.PHONY: enable-duty enable-duty-bad

enable-duty:
	scripts/enable_duty/run.sh $(DUTY_SRC) $(DUTY_OUT)

enable-duty-bad:
	scripts/enable_duty/bad.sh tests/cases/duty $(DUTY_OUT)/bad

# ---------------------------------------------------------------
# Workload power by part
# ---------------------------------------------------------------
# From the instance table of the sign-off power check; the parts must
# add up to its power_mw.
POWER_DIR ?= $(SIGNOFF_OUT)

.PHONY: power-parts power-parts-bad

power-parts:
	python3 scripts/power_parts.py $(POWER_DIR)/power/instances.tsv $(POWER_DIR)/report.json

POWER_CASES := tests/cases/power_parts
power-parts-bad:
	@python3 scripts/power_parts.py $(POWER_CASES)/good.tsv $(POWER_CASES)/good.json > /dev/null || \
	    { echo "power-parts-bad: the good case failed"; exit 1; }
	@for c in short_line.tsv bad_value.tsv "good.tsv other_total.json"; do \
	    set -- $$c; \
	    if python3 scripts/power_parts.py $(POWER_CASES)/$$1 $${2:+$(POWER_CASES)/$$2} > /dev/null 2>&1; then \
	        echo "power-parts-bad: $$c was accepted"; exit 1; fi; \
	done; echo "power-parts-bad: good case passed, 3 bad cases refused"

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
# The flow to the placed database is the longest chain, so its half
# starts at once at normal priority, and each simulation and the early
# sign-off start as soon as their netlist or database is there. The RTL
# half runs beside it at lower priority, since it ends long before the
# flow (runs/ci_time.rst).
# Coverage is held from RTL freeze on.
# The goals are left to the whole sign-off, since the die-area goal needs
# the routed layout; the bench runs still print the workload's figures.
CI_FLOW_JOBS := 8
CI_RTL_JOBS  := 6
CI_RTL_NICE  := 10

.PHONY: ci-signoff

ci-signoff:
	$(SIGNOFF) run $(CONFIG) -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-rtl: ci-signoff model-test cases-check units loop-bound loop-bound-bad bench-bad \
        signoff-summary-bad enable-duty-bad power-parts-bad lint lint-bad gold-bad compare-views-bad spare-allowance-bad

ci-flow: sim-own early flow-ci sim-own-bad

# Both halves run to their end, so that a failure in one does not hide
# one in the other. A stopped job stops both.
ci:
	@nice -n $(CI_RTL_NICE) $(MAKE) -j$(CI_RTL_JOBS) ci-rtl & rtl=$$!; \
	$(MAKE) -j$(CI_FLOW_JOBS) ci-flow & flow=$$!; \
	trap 'kill $$rtl $$flow 2> /dev/null' EXIT; \
	trap 'exit 130' INT; trap 'exit 143' TERM; \
	wait $$flow; flow=$$?; wait $$rtl; rtl=$$?; trap - EXIT; \
	echo "ci: flow half exit $$flow, RTL half exit $$rtl"; \
	[ $$flow -eq 0 ] && [ $$rtl -eq 0 ]

# ---------------------------------------------------------------
# Sign-off of the final layout
# ---------------------------------------------------------------
# The flow is taken to GDS first, and the target stops if it fails,
# since nothing after it would judge current results. The sign-off run
# and the own checks then go side by side, each check whatever the one
# before it gave; only the views' comparison waits for the sign-off's
# parasitics. The summary (scripts/signoff_summary.sh) lists each result,
# and the target fails if a check failed or the verdict line does not
# start with SIGNOFF PASS.
SIGNOFF_OUT     := build/signoff/full
# Extra flags of the sign-off run, such as --record or -j
SIGNOFF_FLAGS   ?=
SIGNOFF_RESULTS := build/signoff/checks
FINAL_NETLIST    = NETLIST=$(FLOW_OUT)/final.v
FINAL_DB         = CLOCK_DB=$(FLOW_OUT)/final.odb

# check NAME, COMMAND
define signoff_check
@echo "signoff: $(1)"
@$(2) > $(SIGNOFF_RESULTS)/$(1).log 2>&1; echo "$(1) $$?" >> $(SIGNOFF_RESULTS)/results
endef

.PHONY: signoff signoff-run signoff-own signoff-summary-bad

# The summary on its cases: the passing verdict line of a whole run must
# pass, and each bad case must fail.
SUMMARY_CASES := tests/cases/summary
signoff-summary-bad:
	@scripts/signoff_summary.sh $(SUMMARY_CASES)/pass > /dev/null || \
	    { echo "signoff-summary-bad: the passing case failed"; exit 1; }
	@for c in open partial own_fail bad_line no_verdict; do \
	    if scripts/signoff_summary.sh $(SUMMARY_CASES)/$$c > /dev/null; then \
	        echo "signoff-summary-bad: case $$c passed"; exit 1; fi; \
	done; echo "signoff-summary-bad: pass case passed, 5 bad cases failed"

signoff:
	@$(MAKE) flow-gds || { echo "signoff: the flow did not reach GDS, nothing to judge"; exit 1; }
	@rm -rf $(SIGNOFF_RESULTS)
	@mkdir -p $(SIGNOFF_RESULTS)
	@$(MAKE) -j2 signoff-run signoff-own
	$(call signoff_check,handoff-compare,$(MAKE) handoff-compare SIGNOFF_DIR=$(SIGNOFF_OUT))
	$(call signoff_check,handoff-compare-bad,$(MAKE) handoff-compare-bad SIGNOFF_DIR=$(SIGNOFF_OUT))

	@scripts/signoff_summary.sh $(SIGNOFF_RESULTS)

signoff-run:
	@echo "signoff: $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)"
	@$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_RESULTS)/signoff.log 2>&1; \
	    grep -E "^SIGNOFF [A-Z]+" $(SIGNOFF_RESULTS)/signoff.log | tail -n 1 > $(SIGNOFF_RESULTS)/verdict; true

signoff-own:
	$(call signoff_check,sim-clkctl,$(MAKE) sim-clkctl $(FINAL_NETLIST))
	$(call signoff_check,sim-clkctl-bad,$(MAKE) sim-clkctl-bad)
	$(call signoff_check,sim-xcheck,$(MAKE) sim-xcheck $(FINAL_NETLIST))

# The four-state check's bad case finds bist_done's flop by its output
# net, which a placement buffer separates from the port in the final
# netlist, so the bad partner runs on the synthesized netlist.
	$(call signoff_check,sim-xcheck-bad,$(MAKE) sim-xcheck-bad)

	$(call signoff_check,clock-report,$(MAKE) clock-report $(FINAL_DB))
	$(call signoff_check,clock-report-bad,$(MAKE) clock-report-bad $(FINAL_DB))
	$(call signoff_check,check-floorplan,$(MAKE) check-floorplan)
	$(call signoff_check,check-floorplan-bad,$(MAKE) check-floorplan-bad)
	$(call signoff_check,loop-bound,$(MAKE) loop-bound)
	$(call signoff_check,loop-bound-bad,$(MAKE) loop-bound-bad)
	$(call signoff_check,power-sources,$(MAKE) power-sources)
	$(call signoff_check,power-sources-bad,$(MAKE) power-sources-bad)
	$(call signoff_check,extract-bad,$(MAKE) extract-bad)
	$(call signoff_check,bench-bad,$(MAKE) bench-bad)
	$(call signoff_check,sim-scan,$(MAKE) sim-scan $(FINAL_NETLIST))
	$(call signoff_check,sim-scan-bad,$(MAKE) sim-scan-bad)
	$(call signoff_check,handoff,$(MAKE) handoff)
	$(call signoff_check,handoff-bad,$(MAKE) handoff-bad)

