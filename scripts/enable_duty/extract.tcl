# ------------------------------------------------------------------
# extract.tcl
# Register banks of the RTL: enable flops and their enable cones
# ------------------------------------------------------------------
# yosys -c scripts/enable_duty/extract.tcl, with DUTY_LIST (file list
# of absolute paths) and DUTY_OUT (output folder) in the environment.
#
# The RTL is read with its hierarchy kept, so that each module instance
# is a module of its own. proc, opt and opt_dff turn every flop with a
# load enable into an enable flop ($dffe, $adffe, $sdffe, ...). Arrays
# are read as plain registers, not memories (memory_map cannot map an
# array whose words are written under different clocks, as clock gates
# make them), and their word-wide write multiplexers are mapped to bit
# multiplexers first, so that opt_dff finds each word's own enable.
# memory then maps only the ROMs. Writes hier.json and hier.il.
#
# A second copy keeps only the enable cones, cut at flops and submodule
# pins, and freduce merges the enable nets that are the same function,
# since the elaborator gives each bit of an array word a mask bit of its
# own. Writes equiv.json, in which two enable nets of one module have the
# same bit number when they are equal.

yosys -import

set out  $::env(DUTY_OUT)
set list $::env(DUTY_LIST)
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The RTL, with kit cells and SRAM macros as black boxes
proc read_rtl {args} {
    global kit list
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
                   RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                   RM_IHPSG13_1P_256x16_c2_bm_bist} {
        read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    }
    read_slang --keep-hierarchy {*}$args --top rlm -f $list
    hierarchy -check -top rlm
}

# Word width and count of each array, read as a memory, only to name
# the words of the registers (mems.json)
read_rtl
yosys proc
memory_collect
delete t:* {t:$mem_v2} %d
write_json $out/mems.json
design -reset

read_rtl --no-implicit-memories

# Registers with their load enables
yosys proc
opt
techmap {t:$shift} {t:$shiftx} {t:$bwmux} {t:$demux} {t:$bmux} {t:$pmux} {t:$mux}
memory
opt
opt_dff
opt_clean
check
tee -q -o $out/hier_stat.txt stat
write_json $out/hier.json
write_rtlil $out/hier.il

# Enable cones only: flops and submodules are cut out, so their
# outputs become free inputs of the cones
set flops_en {t:$dffe t:$adffe t:$sdffe t:$sdffce t:$dffsre t:$aldffe}
set flops_no {t:$dff t:$adff t:$sdff t:$dffsr t:$aldff}
select -set ffs {*}$flops_en
select -set ens @ffs {%x:+[EN,SRST]} @ffs %d
setattr -set keep 1 @ens
delete {*}$flops_en {*}$flops_no
delete t:* {t:$*} %d
select -set cone @ens %ci*
delete @cone %n
techmap
opt -fast
freduce
opt_clean
write_json $out/equiv.json
