# ------------------------------------------------------------------
# rtl_equiv.mk
# RTL against synthesized netlist, module by module
# ------------------------------------------------------------------
# NETLIST=... replaces the flow's synthesized netlist. RTL_EQUIV_HOOK
# names the flow's SYNTH_CANONICALIZE_TCL script, if it has one.

RTL_EQUIV           := build/rtl_equiv
RTL_EQUIV_NETLIST   := $(or $(NETLIST),build/flow/rlm/synth.v)
RTL_EQUIV_INSTANCES ?= u_interf u_regs u_ingest u_combiner u_mapper
RTL_EQUIV_HOOK      ?=
RTL_EQUIV_RUN        = EQUIV_GOLD_HOOK=$(RTL_EQUIV_HOOK) scripts/rtl_equiv/run.sh
RTL_EQUIV_TOOLS     := scripts/rtl_equiv/run.sh scripts/rtl_equiv/rtl_equiv.tcl \
                       scripts/rtl_equiv/cells.sed scripts/rtl_equiv/udp_models.v \
                       scripts/rtl_equiv/set_flops.py scripts/rtl_equiv/names.py
RTL_EQUIV_BAD_CASE  := tests/cases/rtl/interf_count_d.sed

.PHONY: rtl-equiv rtl-equiv-bad

rtl-equiv: $(RTL_EQUIV_NETLIST) $(RTL_EQUIV_TOOLS)
	$(RTL_EQUIV_RUN) $(RTL_EQUIV_NETLIST) $(RTL_EQUIV)/check $(RTL_EQUIV_INSTANCES)

# The altered netlist must leave points of u_interf unproven.
$(RTL_EQUIV)/bad/synth.v: $(RTL_EQUIV_NETLIST) $(RTL_EQUIV_BAD_CASE)
	@mkdir -p $(dir $@)
	sed -f $(RTL_EQUIV_BAD_CASE) $< > $@
	@! cmp -s $< $@ || { echo "$(notdir $(RTL_EQUIV_BAD_CASE)) changed nothing"; rm $@; exit 1; }

rtl-equiv-bad: $(RTL_EQUIV)/bad/synth.v $(RTL_EQUIV_TOOLS)
	@if $(RTL_EQUIV_RUN) $< $(RTL_EQUIV)/bad/check u_interf > $(RTL_EQUIV)/bad/run.log 2>&1; then \
	    echo "rtl-equiv-bad: the altered netlist passed"; exit 1; \
	fi
	@grep -E "^u_interf +unproven .* [1-9][0-9]* +" $(RTL_EQUIV)/bad/run.log > /dev/null \
	    || { echo "rtl-equiv-bad: no unproven point found, see $(RTL_EQUIV)/bad/run.log"; exit 1; }
	@grep -E "Unproven .*\\\\count\[0\]_gold" $(RTL_EQUIV)/bad/check/u_interf/status.txt > /dev/null \
	    || { echo "rtl-equiv-bad: count[0] not among the unproven points, see $(RTL_EQUIV)/bad/run.log"; exit 1; }
	@echo "rtl-equiv-bad: refused as expected"
