# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of the final rlm
# ------------------------------------------------------------------
# The views are made from the flow's results as they stand: a missing
# result stops its step and is not rebuilt from here (make signoff
# runs the flow first). Each step runs through flow/stage.sh like the
# stages, so it is redone only when the content of an input changed.

HANDOFF          = $(FLOW_OUT)/handoff
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_DB       = $(FLOW_OUT)/final.odb
HANDOFF_RULES    = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RUN      = $(OPENROAD_RUN) flow/handoff.tcl
HANDOFF_PORTS    = scripts/netlist_ports.tcl $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def

.PHONY: handoff handoff-compare handoff-bad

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

# view MODE, CORNER
define handoff_view
$(HANDOFF)/rlm_$(1)_$(2).lib: $(HANDOFF)/rlm_$(2).spef flow-force
	@$(STAGE) handoff_view_$(1)_$(2) \
	    "flow/handoff.tcl flow/common.tcl constraints/rlm_$(1).sdc constraints/rlm_common.sdc $(HANDOFF_DB) $(HANDOFF)/rlm_$(2).spef scripts/check_liberty.tcl $(HANDOFF_PORTS)" \
	    env HANDOFF_STEP=view HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_RUN)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

handoff: $(HANDOFF)/rlm.gds $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rlm_$(corner).spef) \
         $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rlm_$(mode).sdc) \
         $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rlm_$(mode)_$(corner).lib))
	@flow/handoff.sh list

# ---------------------------------------------------------------
# View arcs against the sign-off timing
# ---------------------------------------------------------------
# The flat side reads the sign-off's SPEF and timing report of the same
# database, so it follows make signoff (or SIGNOFF_DIR names an earlier
# run's folder). The table goes to FLOW_OUT/handoff_compare/arcs.txt.
SIGNOFF_DIR     ?= build/signoff/full
COMPARE         = $(FLOW_OUT)/handoff_compare
COMPARE_SCRIPTS = scripts/compare_views.tcl scripts/netlist_ports.tcl

# compare SIDE, MODE, CORNER, INPUTS; the inputs of the view side are
# hand-off files, which are brought up to date first
define handoff_compare
$(COMPARE)/$(1)_$(2)_$(3).tsv: $(if $(filter view,$(1)),$(4)) flow-force
	@mkdir -p $(COMPARE)
	@$(STAGE) compare_$(1)_$(2)_$(3) "$(COMPARE_SCRIPTS) $(4)" \
	    env SIGNOFF_DIR=$(SIGNOFF_DIR) COMPARE_DB=$(HANDOFF_DB) COMPARE_SIDE=$(1) COMPARE_MODE=$(2) \
	    COMPARE_CORNER=$(3) COMPARE_OUT=$$@ $(OPENROAD_RUN) scripts/compare_views.tcl
endef

signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare,view,$(mode),$(corner),\
    $(HANDOFF)/rlm_$(mode)_$(corner).lib $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare,flat,$(mode),$(corner),\
    flow/common.tcl constraints/rlm_$(mode).sdc constraints/rlm_common.sdc $(HANDOFF_DB) \
    $(SIGNOFF_DIR)/parasitics/$(call signoff_corner,$(corner)).spef \
    $(SIGNOFF_DIR)/timing/$(mode)/$(call signoff_corner,$(corner))/sta.tsv))))

handoff-compare: $(foreach side,view flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(COMPARE)/$(side)_$(mode)_$(corner).tsv)))
	$(PYTHON) scripts/compare_views.py $(COMPARE) $(COMPARE)/arcs.txt \
	    --database $(HANDOFF_DB) --signoff $(SIGNOFF_DIR)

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

handoff-bad: $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v $(HANDOFF)/rlm_func_slow.lib
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	$(call handoff_bad_case,keepout_obstruction,$(HANDOFF)/rlm.lef,$(HANDOFF_BAD)/keepout_obstruction.lef)
	$(call handoff_bad_case,pin_layer,$(HANDOFF)/rlm.lef,$(HANDOFF_BAD)/pin_layer.lef)
	$(call handoff_bad_case,missing_port,$(HANDOFF)/rlm_func_slow.lib,$(HANDOFF_BAD)/missing_port.lib)
	$(call handoff_bad_case,dropped_arc,$(HANDOFF)/rlm_func_slow.lib,$(HANDOFF_BAD)/dropped_arc.lib)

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
	@grep -E "^COMPARE FAIL: no path for view setup of elem_data\[0\]" $(HANDOFF_BAD)/compare.log \
	    || { echo "handoff-bad: no comparison failure, see $(HANDOFF_BAD)/compare.log"; exit 1; }
	@echo "handoff-bad: refused as expected"
