# ------------------------------------------------------------------
# synth.tcl
# Kit-cell netlist for the own simulations
# ------------------------------------------------------------------
# yosys -c scripts/sim/synth.tcl, with SYNTH_TOP, SYNTH_LIST and
# SYNTH_OUT in the environment. The netlist is flattened and mapped at
# the typical corner. It stands in until the flow's netlist exists.

yosys -import

set top      $::env(SYNTH_TOP)
set filelist $::env(SYNTH_LIST)
set output   $::env(SYNTH_OUT)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Cells and macros as black boxes
read_liberty -lib $liberty
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_slang -f $filelist --top $top
hierarchy -check -top $top

# Generic synthesis and a quick mapping, since only the function counts
synth -top $top -flatten -noabc
dfflibmap -liberty $liberty
abc -liberty $liberty -script "+strash;map" -dont_use sg13g2_slgcp_1 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

check -assert
stat -liberty $liberty
write_verilog -noattr -noexpr $output
