# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of the final rlm
# ------------------------------------------------------------------
# The views are made from the flow's results as they stand: a missing
# result stops its step and is not rebuilt from here (make signoff
# runs the flow first). Each step runs through flow/stage.sh like the
# stages, so it is redone only when the content of an input changed.

HANDOFF          = $(FLOW_OUT)/handoff
HANDOFF_RAW      = $(FLOW_OUT)/handoff_raw
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_DB       = $(FLOW_OUT)/final.odb
HANDOFF_RULES    = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_PORTS    = scripts/netlist_ports.tcl $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def

# Threads of each session; make -j3 handoff handoff-compare runs three
# sessions side by side.
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_RUN      = $(HANDOFF_OPENROAD) flow/handoff.tcl
FIGURES_SCRIPTS  = scripts/compare_views.tcl scripts/view_figures.tcl scripts/netlist_ports.tcl

.PHONY: handoff handoff-compare handoff-compare-bad handoff-bad

# ---------------------------------------------------------------
# Layout and netlist
# ---------------------------------------------------------------
$(HANDOFF)/rlm.gds: flow-force
	@$(STAGE) handoff_gds "flow/handoff.sh $(FLOW_OUT)/final.gds" flow/handoff.sh gds

$(HANDOFF)/rlm.lef: flow-force
	@$(STAGE) handoff_lef "flow/handoff.sh $(FLOW_OUT)/final.lef scripts/check_lef.tcl flow/settings.tcl $(HANDOFF_PORTS)" \
	    env OPENROAD=$(OPENROAD) flow/handoff.sh lef

$(HANDOFF)/rlm.v: flow-force
	@$(STAGE) handoff_netlist "flow/handoff.sh flow/common.tcl $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def" \
	    flow/handoff.sh netlist

# ---------------------------------------------------------------
# Parasitics, constraints and timing views
# ---------------------------------------------------------------
# spef CORNER
define handoff_spef
$(HANDOFF)/rlm_$(1).spef: flow-force
	@$(STAGE) handoff_spef_$(1) "flow/handoff.tcl $(HANDOFF_RULES) $(HANDOFF_DB)" \
	    env HANDOFF_STEP=spef HANDOFF_CORNER=$(1) $(HANDOFF_RUN)
endef

# The constraints are written at the slow corner.
# sdc MODE
define handoff_sdc
$(HANDOFF)/rlm_$(1).sdc: $(HANDOFF)/rlm_slow.spef flow-force
	@$(STAGE) handoff_sdc_$(1) \
	    "flow/handoff.tcl flow/common.tcl constraints/rlm_$(1).sdc constraints/rlm_common.sdc $(HANDOFF_DB) $(HANDOFF)/rlm_slow.spef" \
	    env HANDOFF_STEP=sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=slow $(HANDOFF_RUN)
endef

# raw view MODE, CORNER, with its flat figures at every table point
define handoff_view
$(HANDOFF_RAW)/rlm_$(1)_$(2).lib: $(HANDOFF)/rlm_$(2).spef flow-force
	@$(STAGE) handoff_view_$(1)_$(2) \
	    "flow/handoff.tcl scripts/view_figures.tcl flow/common.tcl constraints/rlm_$(1).sdc constraints/rlm_common.sdc $(HANDOFF_DB) $(HANDOFF)/rlm_$(2).spef scripts/check_liberty.tcl $(HANDOFF_PORTS)" \
	    env HANDOFF_STEP=view HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_RUN)
endef

# figures of the raw view MODE, CORNER at every table point
define handoff_figures
$(HANDOFF_RAW)/view_$(1)_$(2).tsv: $(HANDOFF_RAW)/rlm_$(1)_$(2).lib $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v flow-force
	@$(STAGE) handoff_figures_$(1)_$(2) "$(FIGURES_SCRIPTS) $(HANDOFF_RAW)/rlm_$(1)_$(2).lib $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v" \
	    env COMPARE_SIDE=view COMPARE_MODE=$(1) COMPARE_CORNER=$(2) COMPARE_LOADS=table COMPARE_OUT=$$@ \
	    $(HANDOFF_OPENROAD) scripts/compare_views.tcl
endef

# late and early views MODE, CORNER
define handoff_derive
$(HANDOFF)/rlm_$(1)_$(2)_late.lib: $(HANDOFF_RAW)/view_$(1)_$(2).tsv flow-force
	@$(STAGE) handoff_derive_$(1)_$(2) \
	    "flow/handoff.sh scripts/derate_views.py scripts/check_liberty.tcl $(HANDOFF_PORTS) $(HANDOFF_RAW)/rlm_$(1)_$(2).lib $(HANDOFF_RAW)/flat_$(1)_$(2).tsv $(HANDOFF_RAW)/view_$(1)_$(2).tsv" \
	    env PYTHON=$(PYTHON) OPENROAD=$(OPENROAD) flow/handoff.sh derive $(1) $(2)
$(HANDOFF)/rlm_$(1)_$(2)_early.lib: $(HANDOFF)/rlm_$(1)_$(2)_late.lib
endef

HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF)/rlm_$(mode)_$(corner)_late.lib $(HANDOFF)/rlm_$(mode)_$(corner)_early.lib))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_figures,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_derive,$(mode),$(corner)))))

handoff: $(HANDOFF)/rlm.gds $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rlm_$(corner).spef) \
         $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rlm_$(mode).sdc) \
         $(HANDOFF_VIEWS)
	@flow/handoff.sh list

# ---------------------------------------------------------------
# View arcs against the sign-off timing
# ---------------------------------------------------------------
# The flat side reads the sign-off's SPEF and timing report of the same
# database, so it follows make signoff (or SIGNOFF_DIR names an earlier
# run's folder). Every arc of the raw view is measured, on the late and
# early views read for max and min analysis together. The table goes
# to FLOW_OUT/handoff_compare/arcs.txt.
SIGNOFF_DIR       ?= build/signoff/full
COMPARE            = $(FLOW_OUT)/handoff_compare
COMPARE_TOLERANCE  = 0.002

signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

# flat figures MODE, CORNER
define compare_flat
$(COMPARE)/flat_$(1)_$(2).tsv: $(HANDOFF_RAW)/rlm_$(1)_$(2).lib flow-force
	@mkdir -p $(COMPARE)
	@$(STAGE) compare_flat_$(1)_$(2) \
	    "$(FIGURES_SCRIPTS) $(HANDOFF_RAW)/rlm_$(1)_$(2).lib flow/common.tcl constraints/rlm_$(1).sdc constraints/rlm_common.sdc $(HANDOFF_DB) $(SIGNOFF_DIR)/parasitics/$(call signoff_corner,$(2)).spef $(SIGNOFF_DIR)/timing/$(1)/$(call signoff_corner,$(2))/sta.tsv" \
	    env SIGNOFF_DIR=$(SIGNOFF_DIR) COMPARE_DB=$(HANDOFF_DB) COMPARE_SIDE=flat COMPARE_MODE=$(1) COMPARE_CORNER=$(2) \
	    COMPARE_OUT=$$@ $(HANDOFF_OPENROAD) scripts/compare_views.tcl
endef

# view figures NAME, MODE, CORNER, VIEWS (late and early, or the raw view alone)
define compare_view
$(COMPARE)/$(1)view_$(2)_$(3).tsv: $(4) $(HANDOFF_RAW)/rlm_$(2)_$(3).lib $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v flow-force
	@mkdir -p $(COMPARE)/$(1)
	@$(STAGE) compare_$(if $(1),raw,view)_$(2)_$(3) "$(FIGURES_SCRIPTS) $(4) $(HANDOFF_RAW)/rlm_$(2)_$(3).lib $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v" \
	    env COMPARE_SIDE=view COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_VIEW=$(word 1,$(4)) \
	    $(if $(word 2,$(4)),COMPARE_VIEW_EARLY=$(word 2,$(4))) COMPARE_OUT=$$@ $(HANDOFF_OPENROAD) scripts/compare_views.tcl
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call compare_flat,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call compare_view,,$(mode),$(corner),\
    $(HANDOFF)/rlm_$(mode)_$(corner)_late.lib $(HANDOFF)/rlm_$(mode)_$(corner)_early.lib))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call compare_view,raw/,$(mode),$(corner),\
    $(HANDOFF_RAW)/rlm_$(mode)_$(corner).lib))))

COMPARE_FLAT = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(COMPARE)/flat_$(mode)_$(corner).tsv))

handoff-compare: $(COMPARE_FLAT) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(COMPARE)/view_$(mode)_$(corner).tsv))
	$(PYTHON) scripts/compare_views.py $(COMPARE) $(COMPARE) $(COMPARE)/arcs.txt --tolerance $(COMPARE_TOLERANCE) \
	    --database $(HANDOFF_DB) --signoff $(SIGNOFF_DIR)

# The raw views, which carry no derate as release 1.2's views did, must
# fail the same comparison, with elem_ready's clock-to-output late at
# the slow corner among the optimistic arcs.
#
# Second case: the raw func view of the fast corner written from a
# session that holds both corners, with the true views of the other
# modes and corners beside it. The comparison must find its early
# clock-to-output of elem_ready optimistic by more than 0.2 ns, where
# the derate alone, in the first case, gives a few hundredths.
BOTH_CORNERS = $(COMPARE)/both_corners

$(BOTH_CORNERS)/rlm_func_fast.lib: $(HANDOFF)/rlm_slow.spef $(HANDOFF)/rlm_fast.spef flow-force
	@mkdir -p $(BOTH_CORNERS)
	@$(STAGE) handoff_both_corners "flow/handoff.tcl flow/common.tcl constraints/rlm_func.sdc constraints/rlm_common.sdc $(HANDOFF_DB) $(HANDOFF)/rlm_slow.spef $(HANDOFF)/rlm_fast.spef" \
	    env HANDOFF_STEP=view HANDOFF_MODE=func HANDOFF_CORNER=fast HANDOFF_BOTH_CORNERS=$@ $(HANDOFF_RUN)

$(BOTH_CORNERS)/view_func_fast.tsv: $(BOTH_CORNERS)/rlm_func_fast.lib $(HANDOFF_RAW)/rlm_func_fast.lib $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v flow-force
	@$(STAGE) compare_both_corners "$(FIGURES_SCRIPTS) $(BOTH_CORNERS)/rlm_func_fast.lib $(HANDOFF_RAW)/rlm_func_fast.lib $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v" \
	    env COMPARE_SIDE=view COMPARE_MODE=func COMPARE_CORNER=fast COMPARE_VIEW=$(BOTH_CORNERS)/rlm_func_fast.lib \
	    COMPARE_OUT=$@ $(HANDOFF_OPENROAD) scripts/compare_views.tcl

handoff-compare-bad: $(COMPARE_FLAT) \
                     $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(COMPARE)/raw/view_$(mode)_$(corner).tsv \
                         $(COMPARE)/view_$(mode)_$(corner).tsv)) \
                     $(BOTH_CORNERS)/view_func_fast.tsv
	@if $(PYTHON) scripts/compare_views.py $(COMPARE) $(COMPARE)/raw $(COMPARE)/raw/arcs.txt \
	    --tolerance $(COMPARE_TOLERANCE) --database $(HANDOFF_DB) --signoff $(SIGNOFF_DIR) > $(COMPARE)/raw/compare.log 2>&1; then \
	    echo "handoff-compare-bad: the raw views passed, see $(COMPARE)/raw/compare.log"; exit 1; \
	fi
	@grep -E "^OPTIMISTIC func slow elem_ready from rx_clk rising_edge cell_(rise|fall) late by " $(COMPARE)/raw/compare.log \
	    || { echo "handoff-compare-bad: elem_ready is not optimistic, see $(COMPARE)/raw/compare.log"; exit 1; }
	@grep -E "^(Largest optimism|COMPARE FAIL)" $(COMPARE)/raw/compare.log
	@for view in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),view_$(mode)_$(corner).tsv)); do \
	    [ $$view = view_func_fast.tsv ] || cp $(COMPARE)/$$view $(BOTH_CORNERS)/$$view; \
	done
	@if $(PYTHON) scripts/compare_views.py $(COMPARE) $(BOTH_CORNERS) $(BOTH_CORNERS)/arcs.txt \
	    --tolerance $(COMPARE_TOLERANCE) --database $(HANDOFF_DB) --signoff $(SIGNOFF_DIR) > $(BOTH_CORNERS)/compare.log 2>&1; then \
	    echo "handoff-compare-bad: the view written with both corners loaded passed, see $(BOTH_CORNERS)/compare.log"; exit 1; \
	fi
	@awk '/^OPTIMISTIC func fast elem_ready from rx_clk rising_edge cell_(rise|fall) early by / && $$(NF-4) > 0.2 {found = 1; print} \
	    END {exit !found}' $(BOTH_CORNERS)/compare.log \
	    || { echo "handoff-compare-bad: elem_ready's early clock-to-output of the view with both corners is not 0.2 ns optimistic, see $(BOTH_CORNERS)/compare.log"; exit 1; }
	@echo "handoff-compare-bad: refused as expected, release 1.2's views and a view written with both corners loaded"

# The comparison's verdict on figure files of its own
# (tests/cases/compare/cases.py): the pass case must pass, a view 0.010
# ns optimistic and a view 0.100 ns more pessimistic than the derates
# explain must each fail on that arc alone. Needs no layout, so CI runs it.
COMPARE_CASES = build/compare_cases

.PHONY: compare-views-bad
compare-views-bad:
	@rm -rf $(COMPARE_CASES)
	@$(PYTHON) tests/cases/compare/cases.py $(COMPARE_CASES)
	@for case in pass optimistic pessimistic; do \
	    $(PYTHON) scripts/compare_views.py $(COMPARE_CASES)/$$case $(COMPARE_CASES)/$$case $(COMPARE_CASES)/$$case/arcs.txt \
	        --tolerance $(COMPARE_TOLERANCE) --database case --signoff case > $(COMPARE_CASES)/$$case.log 2>&1; \
	    echo "$$case $$?" >> $(COMPARE_CASES)/results; \
	done
	@grep -qx "pass 0" $(COMPARE_CASES)/results && grep -q "^COMPARE PASS" $(COMPARE_CASES)/pass.log \
	    || { echo "compare-views-bad: the pass case failed, see $(COMPARE_CASES)/pass.log"; exit 1; }
	@grep -qx "optimistic 1" $(COMPARE_CASES)/results \
	    && grep -qE "^OPTIMISTIC func slow elem_ready from rx_clk rising_edge cell_rise late by 0.009 ns" $(COMPARE_CASES)/optimistic.log \
	    && [ $$(grep -c "^OPTIMISTIC\|^PESSIMISTIC" $(COMPARE_CASES)/optimistic.log) -eq 1 ] \
	    || { echo "compare-views-bad: the optimistic case was not refused on its arc, see $(COMPARE_CASES)/optimistic.log"; exit 1; }
	@grep -qx "pessimistic 1" $(COMPARE_CASES)/results \
	    && grep -qE "^PESSIMISTIC shift fast elem_ready from rx_clk rising_edge cell_rise late by 0.053 ns" $(COMPARE_CASES)/pessimistic.log \
	    && [ $$(grep -c "^OPTIMISTIC\|^PESSIMISTIC" $(COMPARE_CASES)/pessimistic.log) -eq 1 ] \
	    || { echo "compare-views-bad: the pessimistic case was not refused on its arc, see $(COMPARE_CASES)/pessimistic.log"; exit 1; }
	@echo "compare-views-bad: pass case passed, optimistic and pessimistic cases refused"

# ---------------------------------------------------------------
# Refusals
# ---------------------------------------------------------------
# Two abstracts and two views from tests/cases/handoff, each made from
# the published file, must be refused: an obstruction in the keep-out,
# dsp_clk on the wrong layer, a view without elem_valid and a view
# without the arcs of elem_data[0], which the comparison refuses too.
HANDOFF_BAD = $(FLOW_OUT)/handoff_bad

# bad case NAME, SOURCE, OUTPUT
define handoff_bad_case
	@sed -f tests/cases/handoff/$(1).sed $(2) > $(3)
	@! cmp -s $(2) $(3) || { echo "handoff-bad: $(1).sed changed nothing"; exit 1; }
endef

handoff-bad: $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v $(HANDOFF)/rlm_func_slow_late.lib
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	$(call handoff_bad_case,keepout_obstruction,$(HANDOFF)/rlm.lef,$(HANDOFF_BAD)/keepout_obstruction.lef)
	$(call handoff_bad_case,pin_layer,$(HANDOFF)/rlm.lef,$(HANDOFF_BAD)/pin_layer.lef)
	$(call handoff_bad_case,missing_port,$(HANDOFF)/rlm_func_slow_late.lib,$(HANDOFF_BAD)/missing_port.lib)
	$(call handoff_bad_case,dropped_arc,$(HANDOFF)/rlm_func_slow_late.lib,$(HANDOFF_BAD)/dropped_arc.lib)

	@for case in keepout_obstruction pin_layer; do \
	    if LEF_FILE=$(HANDOFF_BAD)/$$case.lef $(OPENROAD) -no_init -exit scripts/check_lef.tcl \
	        > $(HANDOFF_BAD)/$$case.log 2>&1; then \
	        echo "handoff-bad: the abstract $$case.lef was accepted"; exit 1; \
	    fi; \
	done
	@grep -E "^FAIL keepout +obstruction on Metal4" $(HANDOFF_BAD)/keepout_obstruction.log \
	    || { echo "handoff-bad: no keep-out failure, see $(HANDOFF_BAD)/keepout_obstruction.log"; exit 1; }
	@grep -E "^FAIL signals +dsp_clk on Metal3, not Metal2" $(HANDOFF_BAD)/pin_layer.log \
	    || { echo "handoff-bad: no pin layer failure, see $(HANDOFF_BAD)/pin_layer.log"; exit 1; }

	@for case in missing_port dropped_arc; do \
	    if LIBERTY_VIEW=$(HANDOFF_BAD)/$$case.lib LIBERTY_MODE=func $(OPENROAD) -no_init -exit scripts/check_liberty.tcl \
	        > $(HANDOFF_BAD)/$$case.log 2>&1; then \
	        echo "handoff-bad: the view $$case.lib was accepted"; exit 1; \
	    fi; \
	done
	@grep -E "^FAIL ports +elem_valid missing" $(HANDOFF_BAD)/missing_port.log \
	    || { echo "handoff-bad: no missing port failure, see $(HANDOFF_BAD)/missing_port.log"; exit 1; }
	@grep -E "^FAIL arcs +elem_data\[0\] has no setup_rising arc" $(HANDOFF_BAD)/dropped_arc.log \
	    || { echo "handoff-bad: no arc failure, see $(HANDOFF_BAD)/dropped_arc.log"; exit 1; }

	@if COMPARE_VIEW=$(HANDOFF_BAD)/dropped_arc.lib COMPARE_SIDE=view COMPARE_MODE=func COMPARE_CORNER=slow \
	    COMPARE_OUT=$(HANDOFF_BAD)/compare.tsv $(OPENROAD) -no_init -exit scripts/compare_views.tcl \
	    > $(HANDOFF_BAD)/compare.log 2>&1; then \
	    echo "handoff-bad: the comparison took the view without arcs"; exit 1; \
	fi
	@grep -E "^FIGURES FAIL: .*no setup_rising rise_constraint arc of elem_data\[0\] from rx_clk" $(HANDOFF_BAD)/compare.log \
	    || { echo "handoff-bad: no comparison failure, see $(HANDOFF_BAD)/compare.log"; exit 1; }
	@echo "handoff-bad: refused as expected"
