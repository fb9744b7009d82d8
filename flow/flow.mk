# ------------------------------------------------------------------
# flow.mk
# Make targets of the rlm physical flow
# ------------------------------------------------------------------
# Every stage runs through flow/stage.sh, which compares the SHA-1 of
# its inputs with the stamp of its last run, so a stage is redone only
# when the content of an input changed, whatever the file dates say.

FLOW_OUT      ?= build/flow/rlm
RLM_FILELIST  ?= rtl/rlm.f
RLM_SOURCES    = $(shell sed -e 's/\#.*//' $(RLM_FILELIST))
OPENROAD      ?= openroad
OPENROAD_RUN   = $(OPENROAD) -no_init -threads 4 -exit
STAGE          = flow/stage.sh
STAGE_COMMON   = flow/common.tcl flow/settings.tcl flow/rlm_flow.sdc constraints/rlm_common.sdc

export RLM_FILELIST FLOW_OUT

.PHONY: flow-synth flow-floorplan flow-place flow-report flow-picture flow-ci \
        check-floorplan check-floorplan-bad flow-clean flow-force

flow-force:

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
$(FLOW_OUT)/synth.v: flow-force
	@$(STAGE) synth "flow/synth.sh flow/config.mk flow/synth_register_names.tcl scripts/unit_cells.sh flow/rlm_clkgate_cell.sv $(RLM_FILELIST) $(RLM_SOURCES)" \
	    flow/synth.sh

flow-synth: $(FLOW_OUT)/synth.v

# ---------------------------------------------------------------
# OpenROAD stages, each from the previous database
# ---------------------------------------------------------------
# Scripts that a stage sources besides common.tcl
STAGE_SOURCES_floorplan    = flow/spares.tcl
STAGE_SOURCES_placed       = flow/spares.tcl
STAGE_SOURCES_cts          = flow/clock_tree.tcl
STAGE_SOURCES_route_global = flow/firm_cells.tcl
STAGE_SOURCES_eco          = flow/eco_common.tcl flow/extract.tcl
STAGE_SOURCES_eco_timing   = flow/clock_tree.tcl flow/eco_common.tcl flow/eco_repair.tcl flow/eco_clock.tcl flow/eco_round.tcl \
                             flow/extract.tcl flow/spef_drop.py flow/firm_cells.tcl
STAGE_SOURCES_eco_pins     = flow/eco_common.tcl flow/eco_repair.tcl flow/extract.tcl

# stage NAME, INPUT
define openroad_stage
$(FLOW_OUT)/$(1).odb: $(2) flow-force
	@$(STAGE) $(1) "flow/$(1).tcl $(STAGE_COMMON) $(STAGE_SOURCES_$(1)) $(2)" $(OPENROAD_RUN) flow/$(1).tcl
endef

$(eval $(call openroad_stage,floorplan,$(FLOW_OUT)/synth.v))
$(eval $(call openroad_stage,macros,$(FLOW_OUT)/floorplan.odb))
$(eval $(call openroad_stage,pins,$(FLOW_OUT)/macros.odb))
$(eval $(call openroad_stage,scan,$(FLOW_OUT)/pins.odb))
$(eval $(call openroad_stage,grid,$(FLOW_OUT)/scan.odb))
$(eval $(call openroad_stage,global,$(FLOW_OUT)/grid.odb))
$(eval $(call openroad_stage,stitch,$(FLOW_OUT)/global.odb))
$(eval $(call openroad_stage,placed,$(FLOW_OUT)/stitch.odb))

flow-floorplan: $(FLOW_OUT)/grid.odb
flow-place: $(FLOW_OUT)/placed.odb

$(FLOW_OUT)/reports/placed.txt: $(FLOW_OUT)/placed.odb flow-force
	@$(STAGE) report "flow/report.tcl $(STAGE_COMMON) $(FLOW_OUT)/placed.odb" $(OPENROAD_RUN) flow/report.tcl

flow-report: $(FLOW_OUT)/reports/placed.txt

$(FLOW_OUT)/placed.png: $(FLOW_OUT)/placed.odb flow-force
	@$(STAGE) picture "flow/picture.py $(FLOW_OUT)/placed.odb" \
	    $(OPENROAD) -python -no_init flow/picture.py $(FLOW_OUT)/placed.odb $(FLOW_OUT)/placed.png

flow-picture: $(FLOW_OUT)/placed.png

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
# FLOORPLAN_DB may name a later database of the build folder, such as
# $(FLOW_OUT)/final.odb.
FLOORPLAN_DB ?= $(FLOW_OUT)/placed.odb
export FLOORPLAN_DB

check-floorplan: $(FLOORPLAN_DB)
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

# Each committed case must be refused by the item named after it: a
# rotated macro, a port without its buffer, synchronizer stages 300 um
# apart, a buffer between two stages, a spare group removed, a spare
# flop on a scan chain and a spare inside a macro halo.
FLOORPLAN_BAD_CASES = rotated_macro:macros missing_port_buffer:port_buffers \
                      sync_apart:synchronizers sync_buffered:synchronizers \
                      spare_group_removed:spares spare_on_chain:spares spare_in_halo:spares

check-floorplan-bad: $(FLOORPLAN_DB)
	@for entry in $(FLOORPLAN_BAD_CASES); do \
	    case=$${entry%%:*}; item=$${entry#*:}; \
	    log=$(FLOW_OUT)/logs/check_floorplan_$$case.log; \
	    if FLOORPLAN_CASE=tests/cases/floorplan/$$case.tcl $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	        > $$log 2>&1; then \
	        echo "check-floorplan-bad: $$case was accepted"; exit 1; \
	    fi; \
	    grep "^FAIL" $$log; \
	    grep -q "FLOORPLAN FAIL" $$log || { echo "check-floorplan-bad: $$case gave no verdict"; exit 1; }; \
	    grep -q "^FAIL $$item " $$log || { echo "check-floorplan-bad: $$case not refused by $$item"; exit 1; }; \
	done
	@echo "check-floorplan-bad: refused as expected"

# A constraint that names nothing leaves an STA warning in a stage log.
flow-ci: flow-report flow-picture check-floorplan check-floorplan-bad eco-loop-bad
	@if grep -H "WARNING STA-[0-9]*\].* not found" $(FLOW_OUT)/logs/*.log; then \
	    echo "flow-ci: the constraints name objects that do not exist"; exit 1; \
	fi
	@echo "flow-ci: passed"

flow-clean:
	rm -rf $(FLOW_OUT) $(FLOW_OUT).orfs

# ---------------------------------------------------------------
# Clock trees, routing and layout (outside flow-ci)
# ---------------------------------------------------------------
.PHONY: flow-cts flow-route flow-gds flow-abstract clock-report clock-report-bad

$(eval $(call openroad_stage,cts,$(FLOW_OUT)/placed.odb))
$(eval $(call openroad_stage,route_global,$(FLOW_OUT)/cts.odb))
$(eval $(call openroad_stage,routed,$(FLOW_OUT)/route_global.odb))
$(eval $(call openroad_stage,eco,$(FLOW_OUT)/routed.odb))
$(eval $(call openroad_stage,eco_timing,$(FLOW_OUT)/eco.odb))
$(eval $(call openroad_stage,eco_pins,$(FLOW_OUT)/eco_timing.odb))
$(eval $(call openroad_stage,final,$(FLOW_OUT)/eco_pins.odb))

flow-cts: $(FLOW_OUT)/cts.odb
flow-route: $(FLOW_OUT)/routed.odb

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb flow-force
	@$(STAGE) gds "flow/gds.sh $(FLOW_OUT)/final.odb" flow/gds.sh

# Routing layers Metal2 to Metal5 and the TopMetal1 pins
$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.gds flow-force
	@$(STAGE) gds_picture "flow/gds_picture.py $(FLOW_OUT)/final.gds" \
	    $(PYTHON_EXE) flow/gds_picture.py $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png

flow-gds: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png
flow-abstract: $(FLOW_OUT)/final.odb

# ---------------------------------------------------------------
# Extraction check of the ECO stage
# ---------------------------------------------------------------
# A net whose wire is taken off must stop the extraction check that
# the timing ECO ends with.
.PHONY: extract-bad
extract-bad: $(FLOW_OUT)/final.odb
	@if EXTRACT_DB=$< EXTRACT_SPEF=$(FLOW_OUT)/logs/extract_bad EXTRACT_CASE=tests/cases/eco/dropped_wire.tcl \
	    $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_OUT)/logs/extract_bad.log 2>&1; then \
	    echo "extract-bad: the net without a wire was accepted"; exit 1; \
	fi
	@grep "loaded nets have no parasitics" $(FLOW_OUT)/logs/extract_bad.log
	@echo "extract-bad: refused as expected"

# ---------------------------------------------------------------
# Round verdict of the timing ECO
# ---------------------------------------------------------------
# The loop must go on after round 3 with -0.004 ns of hold, printed as
# -0.00 at two digits, and with +0.004 ns, below the 0.01 ns hold
# target, end after round 3 with +0.012 ns and after its last round (4)
# with +0.004 ns, stop the stage when round 4 leaves -0.004 ns, and stop
# it on a log without unrounded slacks. Each case is log:round:verdict.
ECO_ROUND_CASES = negative_hold:3:continues positive_hold:3:continues margin_hold:3:ends \
                  positive_hold_last:4:ends negative_hold_last:4:fails rounded_slack:3:FAIL

.PHONY: eco-loop-bad
eco-loop-bad:
	@mkdir -p $(FLOW_OUT)/logs
	@for entry in $(ECO_ROUND_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; round=$${rest%%:*}; verdict=$${rest#*:}; \
	    log=$(FLOW_OUT)/logs/eco_loop_$$case.log; \
	    ECO_ROUND=$$round ECO_ROUND_LAST=4 ECO_ROUND_LOG=tests/cases/eco/$$case.log \
	        $(OPENROAD_RUN) tests/cases/eco/round_verdict.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep "^ROUND" $$log; \
	    if [ $$verdict = FAIL ]; then \
	        [ $$status -ne 0 ] && grep -q "^ROUND FAIL .*gave no extracted slacks" $$log \
	            || { echo "eco-loop-bad: $$case was judged, see $$log"; exit 1; }; \
	    elif [ $$verdict = fails ]; then \
	        [ $$status -ne 0 ] && grep -q "^ROUND $$round fails:" $$log \
	            || { echo "eco-loop-bad: $$case did not stop the loop, see $$log"; exit 1; }; \
	    else \
	        [ $$status -eq 0 ] && grep -q "^ROUND $$round $$verdict:" $$log \
	            || { echo "eco-loop-bad: $$case did not give '$$verdict', see $$log"; exit 1; }; \
	    fi; \
	done
	@echo "eco-loop-bad: refused as expected"

# ---------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------
# CLOCK_DB may name a routed database (routed.odb, final.odb), which
# the report extracts.
CLOCK_DB ?= $(FLOW_OUT)/cts.odb
export CLOCK_DB

clock-report: $(CLOCK_DB)
	$(OPENROAD_RUN) scripts/clock_report.tcl

# An insertion limit of 1 ns, which no tree of this die can meet, a
# register moved onto a mixed tree net and a database that does not
# exist must be refused.
clock-report-bad: $(CLOCK_DB)
	@if CLOCK_INSERTION_LIMIT=1.0 $(OPENROAD_RUN) scripts/clock_report.tcl \
	    > $(FLOW_OUT)/logs/clock_report_bad.log 2>&1; then \
	    echo "clock-report-bad: the 1 ns limit was accepted"; exit 1; \
	fi
	@grep "CLOCK FAIL" $(FLOW_OUT)/logs/clock_report_bad.log
	@if CLOCK_CASE=tests/cases/clock/mixed_net.tcl $(OPENROAD_RUN) scripts/clock_report.tcl \
	    > $(FLOW_OUT)/logs/clock_report_mixed.log 2>&1; then \
	    echo "clock-report-bad: a mixed tree net was accepted"; exit 1; \
	fi
	@grep -E "^func +dsp +dsp_clk .* [1-9][0-9]* +FAIL" $(FLOW_OUT)/logs/clock_report_mixed.log \
	    || { echo "clock-report-bad: no mixed net counted, see $(FLOW_OUT)/logs/clock_report_mixed.log"; exit 1; }
	@if CLOCK_DB=$(FLOW_OUT)/missing.odb $(OPENROAD_RUN) scripts/clock_report.tcl \
	    > $(FLOW_OUT)/logs/clock_report_missing.log 2>&1; then \
	    echo "clock-report-bad: a missing database was accepted"; exit 1; \
	fi
	@grep "CLOCK FAIL" $(FLOW_OUT)/logs/clock_report_missing.log
	@echo "clock-report-bad: refused as expected"

# Twelve pads behind one functional gate must fail that gate's domain,
# on a database with gates.
clock-report-gated-bad: $(CLOCK_DB)
	@if CLOCK_CASE=tests/cases/clock/late_gate.tcl $(OPENROAD_RUN) scripts/clock_report.tcl \
	    > $(FLOW_OUT)/logs/clock_report_late_gate.log 2>&1; then \
	    echo "clock-report-gated-bad: a late gated branch was accepted"; exit 1; \
	fi
	@grep -E "^func +[a-z]+ +[a-z_]+ +[0-9]+ +[1-9][0-9]* .* FAIL" $(FLOW_OUT)/logs/clock_report_late_gate.log \
	    || { echo "clock-report-gated-bad: no gated domain failed, see $(FLOW_OUT)/logs/clock_report_late_gate.log"; exit 1; }
	@echo "clock-report-gated-bad: refused as expected"

# ---------------------------------------------------------------
# Clock tree power
# ---------------------------------------------------------------
# TREE_DB names a tree-stage database, TREE_DUTY a TSV of gate
# instance and enable duty (every gate enabled without it).
TREE_DB ?= $(FLOW_OUT)/cts.odb
export TREE_DB TREE_DUTY

.PHONY: tree-power tree-power-bad clock-report-gated-bad
tree-power:
	$(OPENROAD_RUN) scripts/tree_power.tcl

# A delay cell in front of a register's clock pin and a database that
# does not exist must be refused.
tree-power-bad:
	@if TREE_CASE=tests/cases/clock/unknown_cell.tcl $(OPENROAD_RUN) scripts/tree_power.tcl \
	    > $(FLOW_OUT)/logs/tree_power_unknown.log 2>&1; then \
	    echo "tree-power-bad: an unclassified clock cell was accepted"; exit 1; \
	fi
	@grep "TREE POWER FAIL: .* of no known part" $(FLOW_OUT)/logs/tree_power_unknown.log
	@if TREE_DB=$(FLOW_OUT)/missing.odb $(OPENROAD_RUN) scripts/tree_power.tcl \
	    > $(FLOW_OUT)/logs/tree_power_missing.log 2>&1; then \
	    echo "tree-power-bad: a missing database was accepted"; exit 1; \
	fi
	@grep "TREE POWER FAIL: no database" $(FLOW_OUT)/logs/tree_power_missing.log
	@echo "tree-power-bad: refused as expected"

# ---------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------
# The [power] table of signoff/rlm.toml must equal what the final
# grid gives.
.PHONY: power-sources
power-sources: $(FLOW_OUT)/final.odb
	SOURCES_DB=$< SOURCES_OUT=$(FLOW_OUT)/power_sources.toml $(OPENROAD_RUN) scripts/power_sources.tcl
	@sed -n '/^\[power\]/,$$p' signoff/rlm.toml | diff - $(FLOW_OUT)/power_sources.toml \
	    || { echo "power-sources: signoff/rlm.toml differs from the grid's feed points"; exit 1; }
	@echo "power-sources: the feed points match the grid"

# A table without its first feed point must be refused.
.PHONY: power-sources-bad
power-sources-bad: $(FLOW_OUT)/final.odb
	@test -f $(FLOW_OUT)/power_sources.toml || $(MAKE) power-sources
	@sed -n '/^\[power\]/,$$p' signoff/rlm.toml | sed -f tests/cases/power/dropped_point.sed \
	    > $(FLOW_OUT)/power_sources_bad.toml
	@if diff -q $(FLOW_OUT)/power_sources_bad.toml $(FLOW_OUT)/power_sources.toml > /dev/null; then \
	    echo "power-sources-bad: the table without a feed point was accepted"; exit 1; \
	fi
	@echo "power-sources-bad: refused as expected"

# ---------------------------------------------------------------
# Reach of the spare kinds
# ---------------------------------------------------------------
# The table of the specification, section 14.2, at the allowance that
# sets the distance limit and at two others
.PHONY: spare-reach
spare-reach:
	SPARE_REACH_ALLOWANCE="0.6 0.8 1.0" SPARE_REACH_DIR=$(FLOW_OUT)/spare_reach \
	    sta -no_init -no_splash -threads 2 -exit scripts/spare_reach.tcl

# Setup endpoints of func at the slow corner below the 1.0 ns that a
# spare change may take (specification, section 14.2), from a sign-off
# run's timing table
ALLOWANCE_TABLE ?= $(SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv
.PHONY: spare-allowance spare-allowance-bad
spare-allowance:
	@mkdir -p $(FLOW_OUT)/reports
	$(PYTHON) scripts/spare_allowance.py $(ALLOWANCE_TABLE) $(FLOW_OUT)/reports/spare_allowance.txt

# A table with two endpoints below the allowance must list them, and a
# table with an unread slack or without setup slacks must be refused.
spare-allowance-bad:
	@mkdir -p build/allowance_cases
	@$(PYTHON) scripts/spare_allowance.py tests/cases/allowance/two_below.tsv build/allowance_cases/two_below.txt \
	    | grep -qx "ALLOWANCE LIST: 2 endpoints, in build/allowance_cases/two_below.txt" \
	    || { echo "spare-allowance-bad: two_below.tsv did not give 2 endpoints"; exit 1; }
	@for case in unread_slack no_setup; do \
	    if $(PYTHON) scripts/spare_allowance.py tests/cases/allowance/$$case.tsv build/allowance_cases/$$case.txt \
	        > build/allowance_cases/$$case.log; then \
	        echo "spare-allowance-bad: $$case.tsv was accepted"; exit 1; fi; \
	done
	@echo "spare-allowance-bad: two endpoints listed, unread_slack and no_setup refused"

# Cell density of each unit's region against its spare groups
DENSITY_DB ?= $(FLOW_OUT)/placed.odb
.PHONY: spare-density
spare-density: $(DENSITY_DB)
	DENSITY_DB=$(DENSITY_DB) $(OPENROAD) -no_init -exit scripts/spare_density.tcl
