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

.PHONY: handoff

# ---------------------------------------------------------------
# Layout and netlist
# ---------------------------------------------------------------
$(HANDOFF)/rlm.gds: flow-force
	@$(STAGE) handoff_gds "flow/handoff.sh $(FLOW_OUT)/final.gds" flow/handoff.sh gds

$(HANDOFF)/rlm.lef: flow-force
	@$(STAGE) handoff_lef "flow/handoff.sh $(FLOW_OUT)/final.lef" flow/handoff.sh lef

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
	    "flow/handoff.tcl flow/common.tcl constraints/rlm_$(1).sdc constraints/rlm_common.sdc $(HANDOFF_DB) $(HANDOFF)/rlm_$(2).spef" \
	    env HANDOFF_STEP=view HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_RUN)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

handoff: $(HANDOFF)/rlm.gds $(HANDOFF)/rlm.lef $(HANDOFF)/rlm.v \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rlm_$(corner).spef) \
         $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rlm_$(mode).sdc) \
         $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rlm_$(mode)_$(corner).lib))
	@echo "handoff: $(HANDOFF)"
	@ls -l $(HANDOFF)
