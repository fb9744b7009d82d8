# ------------------------------------------------------------------
# rtl_equiv.tcl
# Sequential equivalence of one RTL module and its netlist
# ------------------------------------------------------------------

yosys -import

set top      $::env(EQUIV_TOP)
set netlist  $::env(EQUIV_NETLIST)
set cells    $::env(EQUIV_CELLS)
set out      $::env(EQUIV_OUT)
set depth    [expr {[info exists ::env(EQUIV_DEPTH)] ? $::env(EQUIV_DEPTH) : 4}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set here     [file dirname [file normalize [info script]]]
set sram_macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# ---------------------------------------------------------------
# Gold: the RTL, elaborated as synthesis does
# ---------------------------------------------------------------
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $sram_macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top rlm -f rtl/rlm.f

# Initial values dropped, as in synthesis (the same yosys-slang issue)
setattr -unset init
hierarchy -check -top rlm

# The flow's canonicalize script, where it has one, at the same point
if {[info exists ::env(EQUIV_GOLD_HOOK)] && $::env(EQUIV_GOLD_HOOK) ne ""} {
  source $::env(EQUIV_GOLD_HOOK)
}

# Module under test
hierarchy -top $top
yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff

# State machines are recoded by the pass that synthesis runs, module by
# module, because the netlist's state bits are named after that code
fsm
opt
flatten
memory -nomap
opt_clean
memory_map
opt -full

# Asynchronous resets are modelled as synchronous ones, here and on the
# netlist side alike, so that every register keeps one state bit
dffunmap
techmap -map +/adff2dff.v

# Multipliers in the flow's Booth form (SYNTH_OPERATIONS_ARGS), which
# keeps their proofs close to the netlist's structure
booth
techmap
opt -full

# Registers without a reset that always hold equal values, or one value,
# after their first load are merged or tied off, as synthesis does. Their
# power-up value is X in the RTL, so this only picks one of its values.
opt_merge -share_all
opt_dff -sat
opt_clean

# One net per bit, as in the netlist
splitnets
opt_clean
yosys rename -top gold
select gold
write_rtlil -selected $out/gold_names.il
design -reset

# ---------------------------------------------------------------
# Gate: the synthesized module on the kit's cell models
# ---------------------------------------------------------------
read_verilog $cells $here/udp_models.v
read_verilog $netlist
hierarchy -check -top $top
yosys proc

# Cell models are dissolved first and their inner names hidden, so
# that every net keeps the name it has in the netlist
setattr -mod -set keep_hierarchy 1 rlm*
flatten
yosys rename -hide w:*.*
opt_clean
setattr -mod -unset keep_hierarchy rlm*
flatten

# Unnamed nets of the netlist
yosys rename -hide w:_*_ w:*._*_
opt_clean
yosys rename -top gate
select gate
write_rtlil -selected $out/gate_names.il
design -reset

# ---------------------------------------------------------------
# Proof
# ---------------------------------------------------------------
# Equiv_make rewires only the readers of a net's kept name, so each
# net is left with one name, and one that both sides have where it can
exec python3 $here/names.py $out/gold_names.il $out/gate_names.il $out/gold.il $out/gate.il \
  >@ stdout
read_rtlil $out/gold.il $out/gate.il
opt_clean -purge

# Netlist resets made synchronous as well
dffunmap
techmap -map +/adff2dff.v
opt_clean
select -assert-none t:\$adff t:\$aldff t:\$adffe t:\$aldffe t:\$dffsr t:\$dlatch \
  t:\$_DFF_???_ t:\$_DFFE_????_ t:\$_DFFSR* t:\$_ALDFF* t:\$_DLATCH*

# Registers and ports pair by name. Those that synthesis merged,
# cloned or recoded have no partner and are left to the induction.
equiv_make gold gate equiv
hierarchy -top equiv
write_rtlil $out/equiv.il
equiv_simple
equiv_induct -seq $depth
tee -o $out/status.txt equiv_status
equiv_status -assert
