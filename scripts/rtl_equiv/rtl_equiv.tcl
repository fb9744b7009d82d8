# ------------------------------------------------------------------
# rtl_equiv.tcl
# Sequential equivalence of one RTL module and its netlist
# ------------------------------------------------------------------

yosys -import

set top        $::env(EQUIV_TOP)
set netlist    $::env(EQUIV_NETLIST)
set cells      $::env(EQUIV_CELLS)
set out        $::env(EQUIV_OUT)
set conflicts  [expr {[info exists ::env(EQUIV_CONFLICTS)] ? $::env(EQUIV_CONFLICTS) : 1000}]
set rounds     [expr {[info exists ::env(EQUIV_ROUNDS)] ? $::env(EQUIV_ROUNDS) : 4}]
set kept_limit [expr {[info exists ::env(EQUIV_KEPT)] ? $::env(EQUIV_KEPT) : 400}]
set boxes      [expr {[info exists ::env(EQUIV_BOXES)] ? $::env(EQUIV_BOXES) : ""}]
set box_cells  [lmap box $boxes {string cat t: $box}]
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set here       [file dirname [file normalize [info script]]]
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

# Coarse arithmetic as in the flow's first synthesis pass, which runs
# without Booth mapping, so that each multiplier reaches the Booth pass
# below in the netlist's size and form
wreduce
peepopt
opt_clean
alumacc
share
opt

# Memories are formed module by module, as in the flow's first
# synthesis run, so that no register of another module is merged into a
# read port. Arrays are not widened into one word, so that their
# registers keep the element names that the netlist has.
memory -nomap -nowiden
opt_clean

# Kept wrappers of a kit cell stay black boxes on both sides, compared
# at their pins
if {$boxes ne ""} {
  setattr -mod -set keep_hierarchy 1 {*}$boxes
}
flatten

# X inputs of muxes are folded as in synthesis. X values left, such as
# those of a read past the end of an array, are held in $anyseq cells,
# which no later pass folds, and the miter takes them as don't care.
opt -full
memory_map
setundef -anyseq
opt -full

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
if {$boxes ne ""} {
  expose -evert -sep \$ {*}$box_cells
}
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
# that every net keeps the name it has in the netlist. They are joined
# with their instance by a bar, since netlist names of generate blocks
# hold dots.
setattr -mod -set keep_hierarchy 1 rlm*
flatten -separator |
yosys rename -hide w:*|*
opt_clean
setattr -mod -unset keep_hierarchy rlm*
if {$boxes ne ""} {
  setattr -mod -set keep_hierarchy 1 {*}$boxes
}
flatten
if {$boxes ne ""} {
  expose -evert -sep \$ {*}$box_cells
}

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
# Each net is left with one name, and one that both sides have where it can
exec python3 $here/names.py $out/gold_names.il $out/gate_names.il $out/gold_shared.il \
  $out/gate_shared.il >@ stdout

# Both sides start in their reset state
exec python3 $here/reset_state.py $out/gold_shared.il $out/gold.il >@ stdout
exec python3 $here/reset_state.py $out/gate_shared.il $out/gate.il >@ stdout
read_rtlil $out/gold.il $out/gate.il
opt_clean -purge

# Asynchronous resets are modelled as synchronous ones, so that each
# register is one state bit of the sweep
dffunmap
techmap -map +/adff2dff.v -map $here/sync_reset.v
opt_clean
select -assert-none t:\$adff t:\$aldff t:\$adffe t:\$aldffe t:\$dffsr t:\$dlatch \
  t:\$_DFF_???_ t:\$_DFFE_????_ t:\$_DFFSR* t:\$_ALDFF* t:\$_DLATCH*

# Registers as cut points, paired by name: each becomes an input (its
# state) and outputs (its next state and clock) of the module
setattr -set equiv_port 1 gold/x:* gate/x:*
expose -evert-dff -sep \$ t:\$dff t:\$_DFF_?_
opt_clean
select gold
write_rtlil -selected $out/gold_cut.il
select gate
write_rtlil -selected $out/gate_cut.il
design -reset

proc listed {file args} {
  tee -q -o $file select -list {*}$args
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $lines {}]
}

# Rounds of the sweep. A register whose next state is left unproven is
# kept as a register in the next round, where the sequential sweep may
# pair it with a partner of another name or code.
set kept $out/kept.txt
close [open $kept w]
close [open $out/rounds.txt w]
for {set round 1} {1} {incr round} {
  puts "rtl_equiv: round $round"
  exec python3 $here/pair_registers.py $out/gold_cut.il $out/gate_cut.il \
    $out/gold_round.il $out/gate_round.il $kept >@ stdout
  design -reset
  read_rtlil $out/gold_round.il $out/gate_round.il

  # Where the RTL leaves a value X, any value of the netlist is taken.
  # Registers start at zero here too, rather than X. The inputs of gold
  # are assumed defined, which the miter makes true, so the assumption
  # cells are removed again.
  techmap -map $here/undefined.v gold
  setundef -init -zero gold
  xprop -split-outputs -assume-def-inputs -required gold
  delete gold/t:\$assume
  opt_clean
  exec python3 $here/miter_module.py $out/gate_round.il $out/miter.v
  read_verilog $out/miter.v
  hierarchy -top miter
  flatten
  hierarchy -top miter
  techmap
  opt_clean

  # The sweep steps all registers together, so registers on more than
  # one clock or edge are modelled with their clocks as inputs
  set clocks [listed $out/clocks.txt t:\$_DFF_P_ %x:+\[C\] t:\$_DFF_P_ %d]
  set falling [listed $out/falling.txt t:\$_DFF_N_]
  if {[llength $clocks] > 1 || [llength $falling] > 0} {
    clk2fflogic
    techmap
    opt_clean
  }

  # Registers without a reset start at zero on both sides
  setundef -init -zero
  aigmap
  write_aiger -zinit -symbols $out/miter.aig

  # Points without a register in their cone are proved by ABC's SAT
  # sweep (&fraig) with a low conflict limit, those left by simulation
  # on all values of their inputs where they have at most 30, and the
  # rest by ABC's combinational checker (&cec). SAT alone takes hours on
  # a multiplier whose netlist form differs from the RTL's. The points
  # that &cec does not prove join the sequential sweep, which names the
  # unproven ones. ABC's &acec is not used, since it passed the run 12
  # lane with one XOR cell made an OR.
  exec python3 $here/split_miter.py $out/miter.aig $out/gold_round.il $out/combinational.aig \
    $out/sequential.aig $out/sequential.map >@ stdout
  set proved $out/combinational_proved.txt
  close [open $proved w]
  if {[file size $out/combinational.aig.points] > 0} {
    exec yosys-abc -c "&r $out/combinational.aig; &fraig -C 100; &w $out/combinational_swept.aig" \
      > $out/fraig.log 2>@1
    exec python3 $here/exhaust.py $out/combinational_swept.aig $out/combinational.aig.points \
      $out/gold_round.il $proved $out/combinational_left.txt $out/combinational_left.aig >@ stdout
    if {[file size $out/combinational_left.txt] > 0} {
      catch {exec yosys-abc -c "&r $out/combinational_left.aig; &cec -d -m" > $out/cec.log 2>@1}
      if {![catch {exec grep -q "^Networks are equivalent" $out/cec.log}]} {
        exec cat $out/combinational_left.txt >> $proved
      } else {
        exec python3 $here/split_miter.py $out/miter.aig $out/gold_round.il $out/combinational.aig \
          $out/sequential.aig $out/sequential.map $out/combinational_left.txt >@ stdout
      }
    }
  }

  # Sequential sweep (signal correspondence by induction from the reset
  # state), then SAT sweeping of what is left
  if {[file size $out/sequential.map] > 0} {
    exec yosys-abc -c "read_aiger $out/sequential.aig; scorr -C $conflicts; &get; &fraig; &put; write_aiger $out/swept.aig" \
      > $out/abc.log 2>@1
  } else {
    file copy -force $out/sequential.aig $out/swept.aig
  }
  file copy -force $kept $out/kept_before.txt
  set failed [catch {exec python3 $here/sweep_status.py $out/swept.aig $out/sequential.map $out/gold_round.il \
    $out/unproven.txt $proved > $out/status.txt}]
  exec sed "s/^/round $round /" $out/unproven.txt >> $out/rounds.txt
  if {!$failed} {
    break
  }
  # The cut registers that feed an unproven point are kept as well, since
  # one of them may equal a register of the other side that has no
  # partner of its name. Brackets in the names stand for any character,
  # as in a selection they would match a set.
  set points {}
  set handle [open $out/unproven_registers.txt w]
  foreach {kind name} [exec cat $out/unproven.txt] {
    set pattern [string map {\[ ? \] ?} $name]
    if {$kind eq "register"} {
      puts $handle $name
      lappend points w:cmp_$pattern\$d w:cmp_$pattern\$c
    } else {
      lappend points w:cmp_$pattern
    }
  }
  close $handle
  select -set points {*}$points
  set feeding [listed $out/feeding.txt @points %ci*:-\$_DFF_P_:-\$_FF_ i:*\$q %i]
  set handle [open $out/feeding.txt w]
  foreach wire $feeding {
    puts $handle [regsub {^miter/(.*)\$q$} $wire {\1}]
  }
  close $handle
  exec cat $out/kept_before.txt $out/unproven_registers.txt $out/feeding.txt | sort -u > $kept
  # Rounds end when nothing is added, and also when more registers would
  # be kept than renaming by synthesis explains, since the sweep then
  # takes long to fail
  set count [exec wc -l < $kept]
  if {$round >= $rounds || $count == [exec wc -l < $out/kept_before.txt] || $count > $kept_limit} {
    error "rtl_equiv: points left unproven after round $round, see $out/status.txt"
  }
}
