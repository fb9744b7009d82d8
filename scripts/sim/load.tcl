# ------------------------------------------------------------------
# load.tcl
# Flattened copy and JSON view of a netlist
# ------------------------------------------------------------------
# yosys -c scripts/sim/load.tcl, with LOAD_NETLIST and LOAD_OUT (path
# without extension) in the environment. Only the hierarchy is
# flattened, so instance names are the same for a hierarchical and a
# flat netlist. No clean-up pass runs, because it would drop cells
# without loads, such as the flop before a cut in a scan chain.

yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Cells and macros as black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_verilog -defer $::env(LOAD_NETLIST)
hierarchy -check -auto-top
setattr -mod -unset keep_hierarchy
flatten

write_verilog -noattr $::env(LOAD_OUT).v
write_json $::env(LOAD_OUT).json
