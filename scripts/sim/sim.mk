# ------------------------------------------------------------------
# sim.mk
# Netlist simulations of the controllers, reset and scan
# ------------------------------------------------------------------
# NETLIST=... replaces the default netlist of sim-clkctl, sim-xcheck
# and sim-scan.

OWNSIM         := build/ownsim
OWNSIM_RUN     := scripts/sim/run.sh
OWNSIM_LIST     = $(or $(RLM_FILELIST),rtl/rlm.f)
OWNSIM_SOURCES  = $(shell sed -e 's/\#.*//' $(OWNSIM_LIST))
OWNSIM_SYNTH    = scripts/sim/synth.tcl
OWNSIM_TOOLS   := scripts/sim/run.sh scripts/sim/load.tcl scripts/sim/netlist.py scripts/sim/cell_models.sed

CLKCTL_NETLIST := $(or $(NETLIST),build/flow/rlm/synth.v)
XCHECK_NETLIST := $(or $(NETLIST),build/flow/rlm/synth.v)
SCAN_NETLIST   := $(or $(NETLIST),$(OWNSIM)/scan/placed.v)

.PHONY: sim-own sim-own-bad sim-clkctl sim-clkctl-bad sim-xcheck sim-xcheck-bad sim-scan sim-scan-bad

sim-own: sim-clkctl sim-xcheck sim-scan
sim-own-bad: sim-clkctl-bad sim-xcheck-bad sim-scan-bad

# ---------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------
# The controller alone and the block are also mapped by yosys, for use
# before the flow's netlist exists (synthesize TOP, FILE_LIST, OUTPUT).
define ownsim_synth
	@mkdir -p $(dir $(3))
	SYNTH_TOP=$(1) SYNTH_LIST=$(2) SYNTH_OUT=$(3) yosys -q -l $(3:.v=.log) -c $(OWNSIM_SYNTH) > /dev/null
endef

$(OWNSIM)/clkctl/rlm_clkctl.v: $(OWNSIM_LIST) $(OWNSIM_SOURCES) $(OWNSIM_SYNTH)
	$(call ownsim_synth,rlm_clkctl,$(OWNSIM_LIST),$@)

$(OWNSIM)/block/rlm.v: $(OWNSIM_LIST) $(OWNSIM_SOURCES) $(OWNSIM_SYNTH)
	$(call ownsim_synth,rlm,$(OWNSIM_LIST),$@)

# Stitched netlist of the placed database
$(OWNSIM)/scan/placed.v: build/flow/rlm/placed.odb scripts/sim/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/sim/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -5 $(@:.v=.log); rm -f $@; exit 1; }

# ---------------------------------------------------------------
# Clock controllers
# ---------------------------------------------------------------
sim-clkctl: $(CLKCTL_NETLIST) scripts/sim/clkctl_tb.sv $(OWNSIM_TOOLS)
	$(OWNSIM_RUN) clkctl $(CLKCTL_NETLIST) $(OWNSIM)/clkctl/sim

# The capture gate's test pin on scan_se (DR-07) must be refused.
$(OWNSIM)/clkctl_bad/rlm_clkctl.v: rtl/rlm_clkctl.sv tests/cases/ownsim/clkctl_dr07.sed $(OWNSIM_LIST) $(OWNSIM_SOURCES) $(OWNSIM_SYNTH)
	@mkdir -p $(dir $@)
	sed -f tests/cases/ownsim/clkctl_dr07.sed rtl/rlm_clkctl.sv > $(dir $@)rlm_clkctl.sv
	@! cmp -s rtl/rlm_clkctl.sv $(dir $@)rlm_clkctl.sv || { echo "clkctl_dr07.sed changed nothing"; exit 1; }
	sed -e 's|^rtl/rlm_clkctl.sv|$(dir $@)rlm_clkctl.sv|' $(OWNSIM_LIST) > $(dir $@)list.f
	$(call ownsim_synth,rlm_clkctl,$(dir $@)list.f,$@)

sim-clkctl-bad: $(OWNSIM)/clkctl_bad/rlm_clkctl.v scripts/sim/clkctl_tb.sv $(OWNSIM_TOOLS)
	@if $(OWNSIM_RUN) clkctl $< $(OWNSIM)/clkctl_bad/sim > $(OWNSIM)/clkctl_bad/run.log 2>&1; then \
	    echo "sim-clkctl-bad: the DR-07 controller passed"; exit 1; \
	fi
	@grep -E "^check .*capture: exactly two pulses per window +FAIL" $(OWNSIM)/clkctl_bad/run.log \
	    || { echo "sim-clkctl-bad: no pulse count failure, see $(OWNSIM)/clkctl_bad/run.log"; exit 1; }
	@grep -E "^check .*no glitch.* FAIL" $(OWNSIM)/clkctl_bad/run.log \
	    || { echo "sim-clkctl-bad: no glitch failure, see $(OWNSIM)/clkctl_bad/run.log"; exit 1; }
	@echo "sim-clkctl-bad: refused as expected"

# ---------------------------------------------------------------
# Four-state check after reset
# ---------------------------------------------------------------
sim-xcheck: $(XCHECK_NETLIST) scripts/sim/xcheck_tb.sv $(OWNSIM_TOOLS)
	$(OWNSIM_RUN) xcheck $(XCHECK_NETLIST) $(OWNSIM)/xcheck/sim

# bist_done without its reset must be found unknown.
$(OWNSIM)/xcheck_bad/rlm.v: $(XCHECK_NETLIST) tests/cases/ownsim/xcheck_no_reset.sed scripts/sim/load.tcl
	@mkdir -p $(dir $@)
	LOAD_NETLIST=$< LOAD_OUT=$(dir $@)flat yosys -q -l $(dir $@)load.log -c scripts/sim/load.tcl > /dev/null
	sed -f tests/cases/ownsim/xcheck_no_reset.sed $(dir $@)flat.v > $@
	@! cmp -s $(dir $@)flat.v $@ || { echo "xcheck_no_reset.sed changed nothing"; rm $@; exit 1; }

sim-xcheck-bad: $(OWNSIM)/xcheck_bad/rlm.v scripts/sim/xcheck_tb.sv $(OWNSIM_TOOLS)
	@if $(OWNSIM_RUN) xcheck $< $(OWNSIM)/xcheck_bad/sim > $(OWNSIM)/xcheck_bad/run.log 2>&1; then \
	    echo "sim-xcheck-bad: bist_done without reset passed"; exit 1; \
	fi
	@grep -E "^check +bist_done .* FAIL" $(OWNSIM)/xcheck_bad/run.log \
	    || { echo "sim-xcheck-bad: bist_done not found unknown, see $(OWNSIM)/xcheck_bad/run.log"; exit 1; }
	@echo "sim-xcheck-bad: refused as expected"

# ---------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------
sim-scan: $(SCAN_NETLIST) scripts/sim/scan_tb.sv $(OWNSIM_TOOLS)
	$(OWNSIM_RUN) scan $(SCAN_NETLIST) $(OWNSIM)/scan/sim

# Chain 5 of the small netlist is cut, and the other seven must still shift.
# Its two held spares stand apart, and a spare taken onto a clock but left
# off the chains must be found.
sim-scan-bad: tests/cases/ownsim/scan_cut.v tests/cases/ownsim/spare_taken.sed scripts/sim/scan_tb.sv $(OWNSIM_TOOLS)
	@mkdir -p $(OWNSIM)/scan_bad
	@if $(OWNSIM_RUN) scan $< $(OWNSIM)/scan_bad/sim > $(OWNSIM)/scan_bad/run.log 2>&1; then \
	    echo "sim-scan-bad: the cut chain passed"; exit 1; \
	fi
	@grep -E "^chain 5  FAIL  cut after" $(OWNSIM)/scan_bad/run.log \
	    || { echo "sim-scan-bad: chain 5 not found cut, see $(OWNSIM)/scan_bad/run.log"; exit 1; }
	@test $$(grep -cE "^check  chain [0-7] .* pass$$" $(OWNSIM)/scan_bad/run.log) -eq 7 \
	    || { echo "sim-scan-bad: the seven whole chains did not all shift, see $(OWNSIM)/scan_bad/run.log"; exit 1; }
	@grep -qE "^scan flops 19, .*, held spares 2$$" $(OWNSIM)/scan_bad/run.log \
	    || { echo "sim-scan-bad: the two held spares were not set apart, see $(OWNSIM)/scan_bad/run.log"; exit 1; }
	@sed -f tests/cases/ownsim/spare_taken.sed $< > $(OWNSIM)/scan_bad/spare_taken.v
	@! cmp -s $< $(OWNSIM)/scan_bad/spare_taken.v || { echo "spare_taken.sed changed nothing"; exit 1; }
	@if $(OWNSIM_RUN) scan $(OWNSIM)/scan_bad/spare_taken.v $(OWNSIM)/scan_bad/spare_sim > $(OWNSIM)/scan_bad/spare.log 2>&1; then \
	    echo "sim-scan-bad: the taken spare passed"; exit 1; \
	fi
	@grep -E "^  off chain: spare_r00c00_sdfrbpq_1$$" $(OWNSIM)/scan_bad/spare.log \
	    || { echo "sim-scan-bad: the taken spare was not found off the chains, see $(OWNSIM)/scan_bad/spare.log"; exit 1; }
	@echo "sim-scan-bad: refused as expected"
