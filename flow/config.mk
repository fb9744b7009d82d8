# ------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts synthesis settings for rlm
# ------------------------------------------------------------------

RLM_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RLM_FILELIST ?= $(RLM_ROOT)/rtl/rlm.f
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS   = RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x48_c2_bm_bist \
                RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
export DESIGN_NAME     = rlm
export DESIGN_NICKNAME = rlm
export PLATFORM        = ihp-sg13g2
# The clock gate wrapper is read in its cell view (flow/rlm_clkgate_cell.sv):
# the RTL's wrapper gives the kit cell's function, the netlist the cell.
RLM_RTL_FILES          = $(shell sed -e 's/\#.*//' $(RLM_FILELIST))
export VERILOG_FILES   = $(addprefix $(RLM_ROOT)/,$(patsubst rtl/rlm_clkgate.sv,flow/rlm_clkgate_cell.sv,$(RLM_RTL_FILES)))
export SDC_FILE        = $(RLM_ROOT)/constraints/rlm_func.sdc

# The platform carries only some of the kit macros, so every view
# is taken from the PDK's own SRAM folder.
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8695
export REMOVE_ABC_BUFFERS      = 1
export NUM_CORES               = 4

# Yosys's generic ABC pass ahead of mapping (&fraig -x) does not end on
# the mapper's arithmetic, so it is left out. Every kept module is then
# mapped once, by the area script on the Liberty cells.
export SYNTH_ARGS              = -noabc

# Booth multipliers and the default adders, in place of the stock
# Kogge-Stone carry chains, took 19 % of the cells and 12 % of the area
# off the first synthesis.
export SYNTH_OPERATIONS_ARGS   = -booth

# The sine and cosine table of the combiner (5,632 bits) and the small
# register arrays are mapped to logic; only the macros hold RAM.
export SYNTH_MEMORY_MAX_BITS   = 16384

# Registers keep the RTL's names and state encoding for the RTL check.
export SYNTH_CANONICALIZE_TCL  = $(RLM_ROOT)/flow/synth_register_names.tcl
