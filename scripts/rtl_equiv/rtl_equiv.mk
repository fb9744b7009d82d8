# ------------------------------------------------------------------
# rtl_equiv.mk
# RTL against synthesized netlist, module by module
# ------------------------------------------------------------------
# NETLIST=... replaces the flow's synthesized netlist. RTL_EQUIV_HOOK
# names the SYNTH_CANONICALIZE_TCL script that the netlist was made
# with, by default the one of flow/config.mk, and RTL_EQUIV_HOOK= checks
# a netlist made without one, such as run 12's.

RTL_EQUIV           := build/rtl_equiv
RTL_EQUIV_NETLIST   := $(or $(NETLIST),build/flow/rlm/synth.v)
RTL_EQUIV_INSTANCES ?= u_combiner u_interp u_interf u_ingest u_mapper u_xbuf u_regs u_mbist \
                       u_clkctl_dsp u_clkctl_rx u_rst_dsp u_rst_rx u_rst_apb u_bist_start_sync
RTL_EQUIV_HOOK      ?= $(shell sed -n 's|^export SYNTH_CANONICALIZE_TCL *= *$$(RLM_ROOT)/||p' flow/config.mk)
RTL_EQUIV_BOXES     ?= rlm_clkgate* rlm_clkmux*
RTL_EQUIV_RUN        = EQUIV_GOLD_HOOK=$(RTL_EQUIV_HOOK) EQUIV_BOXES="$(RTL_EQUIV_BOXES)"
RTL_EQUIV_TOOLS     := $(addprefix scripts/rtl_equiv/,run.sh bad.sh rtl_equiv.tcl cells.sed \
                       udp_models.v sync_reset.v undefined.v set_flops.py names.py \
                       reset_state.py pair_registers.py miter_module.py split_miter.py exhaust.py \
                       sweep_status.py)

# Each altered netlist must leave its register unproven
RTL_EQUIV_BAD_CASES := interf_count_d:u_interf:count[0] combiner_theta_d:u_combiner:theta[5]

.PHONY: rtl-equiv rtl-equiv-bad

rtl-equiv: $(RTL_EQUIV_NETLIST) $(RTL_EQUIV_TOOLS)
	$(RTL_EQUIV_RUN) scripts/rtl_equiv/run.sh $(RTL_EQUIV_NETLIST) $(RTL_EQUIV)/check $(RTL_EQUIV_INSTANCES)

rtl-equiv-bad: $(RTL_EQUIV_NETLIST) $(RTL_EQUIV_TOOLS) $(wildcard tests/cases/rtl/*.sed)
	$(RTL_EQUIV_RUN) scripts/rtl_equiv/bad.sh $(RTL_EQUIV_NETLIST) $(RTL_EQUIV)/bad \
	    $(foreach case,$(RTL_EQUIV_BAD_CASES),'$(case)')
