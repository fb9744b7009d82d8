.. ------------------------------------------------------------------
.. rtl_check.rst
.. Sign-off rtl check and synthesis register names
.. ------------------------------------------------------------------

===============================================
Sign-off rtl check and synthesis register names
===============================================

The sign-off ``rtl`` check failed on run 12 with 1,786 of 9,704 registers differing
from the RTL. This record gives the cause of each register that the check left
without a partner, the synthesis change that keeps the RTL's names, the [[retimed]]
entries for the registers whose names cannot be kept, and two trials of the check on
new syntheses of the same RTL. The figures of run 12 come from its build and its
sign-off folder, those of the trials from the build /var/cache/rlm-rtl/flow/rlm and
the sign-off folders named in section 4.

1 Causes on run 12
==================

The check pairs registers by name. On run 12 it left 91 registers of the RTL and 60
of the final netlist without a partner, and then counted 1,785 registers that read
them, directly or through others, as unmatched. A rerun of run 12's synthesis with
Yosys debug messages (build /var/cache/rlm-rtl/probeB) names the pass behind each of
them. The kinds are given in the table below.

==========================================  ====================================================  =====  =======
Cause                                       Registers                                             RTL    Netlist
==========================================  ====================================================  =====  =======
Merged with an equal register (opt_merge)   hdr_s, hdr_half, sf_half, rotator_valid, _second      39     0
                                            and _imag of u_combiner, ctbl_we, ctbl_addr and
                                            btbl_wdata of the dsp agent, noise_rd_prb[3:1],
                                            u_interf second_cycle and stage1 to stage3 bit 9
Sign-bit copy merged                        sp_wdata[14:13] and [31:30], CORDIC x[0] and y[0]     15     0
                                            bits 15 and 17, u_mapper output_queue[94:88]
Bits of one register that always agree      CORDIC angle bits 3 to 10 and 12, kept as bits 11     9      0
                                            and 13
Constant bit removed                        u_ingest header_word[7:6], u_gold c_init[0]           3      0
FSM recoded one-hot                         u_combiner state                                      2      2
Renamed by the memory pass                  u_interf close_pci[1] and tracked_pci[1], widened     18     18
                                            into bits 9 to 17 of word 0
Name lost in a memory pass                  u_mapper _15020_ to _15051_ (registers that the       0      35
                                            memory pass moved behind the pow2 and npow2
                                            ROMs), u_interf _17811_ and _17812_, u_combiner
                                            _42408_ (read-address copies)
Same name, pair dropped by the check        u_interf context_s and issue_history                  5      5
Total                                                                                             91     60
==========================================  ====================================================  =====  =======

The u_interf count was not itself unpaired on run 12, only counted as a reader.
Neither count nor context_s differs from the RTL in width, reset value, enable or X,
and the own check proves both (section 4). The pair of context_s breaks because its
next state reads hdr_s, which synthesis merged into u_combiner's current_s. The check
then doubts the pair, tries the two bits as a recoded state register, and finds that
coding different. That one ``differs`` point keeps the check from its random runs,
where [[retimed]] would otherwise take over. issue_history and, on the later trials,
count break the same way through second_cycle, but they end as unmatched and do not
block.

2 Change
========

The synthesis change is a SYNTH_CANONICALIZE_TCL hook, flow/synth_register_names.tcl,
named in flow/config.mk. OpenROAD-flow-scripts runs it right after reading the RTL.
A -nofsm in SYNTH_ARGS would reach only the second of the flow's two synthesis
passes, so the hook marks the state registers instead. It does three things.

- Every register output gets ``fsm_encoding "none"``, so each state register keeps
  its RTL encoding and bit names.
- The arrays and ROMs are mapped to flip-flops by memory_collect and memory_map, as
  the check reads them. The memory pass can then neither widen an array nor pull an
  address register into a ROM port.
- The flip-flops of u_combiner hdr_s and current_s get the keep attribute, so that
  opt_merge leaves both. This costs two flip-flops and removes the one ``differs``
  point of section 1.

The other merged, sign-bit, agreeing and constant registers of section 1 (64 bits)
keep their merges. They are named in four [[retimed]] entries in signoff/rlm.toml,
one for each kind, with their reasons.

3 Synthesis and floorplan
=========================

The flow ran through floorplan.odb with the change, by ``make
FLOW_OUT=../../var/cache/rlm-rtl/flow/rlm ../../var/cache/rlm-rtl/flow/rlm/floorplan.odb``.
Its figures are given in the table below against run 12.

==========================  =============  =============
Figure                      Run 12         With the hook
==========================  =============  =============
Synthesized cells           83,779         83,707
Flip-flops                  9,897          9,828
Cell area (um2)             1,163,055.0    1,160,971.0
Flip-flops without a name   36             0
Floorplan core (um)         1980.00 x      1975.20 x
                            1583.82        1580.04
==========================  =============  =============

The state registers are binary with their RTL widths (u_combiner state[1:0], the
SRAM wrappers' state[2:0], u_interp tstate[2:0]), and close_pci[1][0] to [8],
tracked_pci[1][0] to [8], u_mapper term_index and sinr now exist by name in
synth.v. The smaller cell area after buffer removal shrinks the floorplan core by
4.8 um by 3.8 um.

4 The rtl check before and after
================================

Each trial ran ``signoff run TOML --only rtl -j 2 --out FOLDER`` from the project's
root, with a copy of signoff/rlm.toml outside the repository whose files.synth and
files.odb point at the trial's synth.v and floorplan.odb, or at run 12's synth.v
and final.odb for the row of run 12 with [[retimed]]. Trial 1 is the hook
without the keep attribute (its synth.v is kept as
/var/cache/rlm-rtl/probeC/results/ihp-sg13g2/rlm/base/1_2_yosys.v, and trial 2's
synthesis replaced its floorplan.odb). Trial 2 is the hook of section 2. Each trial
ran with and without the [[retimed]] entries, and the results are given in the
table below.

=========================  =======  =============================  ========  ========  =====
Run and folder             Verdict  Registers                      RTL       Netlist   Time
                                                                   unpaired  unpaired  (s)
=========================  =======  =============================  ========  ========  =====
Run 12, final.odb          FAIL     1,786 of 9,704 differ          91        60        --
Run 12 and [[retimed]],    FAIL     1,762 of 9,703 differ          91        60        2,640
so_run12
Trial 1, so_flow           FAIL     1,710 of 9,750 differ          71        5         724
Trial 1 and [[retimed]],   FAIL     1,710 of 9,750 differ          71        5         754
so
Trial 2, so2_flow          FAIL     1,690 of 9,753 differ          67        3         932
Trial 2 and [[retimed]],   PASS     7,538 of 9,753 proved, the     67        3         1,062
so2                                 rest over random cycles
=========================  =======  =============================  ========  ========  =====

The [[retimed]] entries alone do not clear run 12's database. Its recoded, widened
and unnamed registers stay unpaired, and 86 points read none of the listed
registers::

    note: no register of [[retimed]] reaches these, so they must be proved: u_combiner.prb_power[0][0], u_combiner.prb_power[0][10], ... and 81 more

Trial 1 gave the same points with and without [[retimed]], since u_interf context_s
still differed::

    fail registers: 1710 of 9750 registers' next states differ from the RTL: u_interf.context_s, ...
    note: 5 registers of the final netlist have no partner: u_interf.context_s[0], u_interf.context_s[1], u_interf.issue_history[0], ...

Without [[retimed]], trial 2 failed only through the registers that it lists::

    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

With them, trial 2 proved 7,538 registers and left the rest to the random runs::

    PASS  rtl          7 of 7 items passed, 1062 s
    pass registers | 7538 of 9753 registers' next states proved equal to the RTL
    pass random | 0 differences from the RTL in 64 random runs of 20000 cycles
    note: behind [[retimed]], and never changed in the random cycles: u_combiner.e_tag[13], u_combiner.e_tag[1], u_combiner.e_tag[7], u_combiner.noise_done, u_combiner.noise_table[0][10] and 305 more
    note: not a full proof: 2215 of 30706 compare points rest on 20000 random cycles (...)

Of trial 2's 67 unpaired RTL registers, 64 are the bits named in [[retimed]]. The
other three are u_interf count, unpaired under the same name on both sides, which
the random runs cover. The folders lie under /var/cache/rlm-rtl.

The committed own check (``scripts/rtl_equiv/run.sh`` of commit 262e2c1, with the
hook as EQUIV_GOLD_HOOK) proved u_interf, u_regs, u_ingest and u_mapper of trial 2's
synth.v in 260, 21, 128 and 46 s. It timed out on u_combiner after 3,600 s, as on
run 12.

5 Equal registers of the RTL
============================

The registers in the table below hold the same value in every cycle, having the
same clock, reset, enable and data.

===============  =================================  ==================================
Module           Register                           Equal to
===============  =================================  ==================================
u_combiner       hdr_s                              current_s
u_combiner       hdr_half                           current_subframe[0]
u_combiner       sf_half                            sf_subframe[0]
u_combiner       rotator_valid, _second, _imag      own_history[0], [1], [2]
dsp agent        ctbl_we, ctbl_addr                 btbl_we, btbl_addr
dsp agent        btbl_wdata                         ctbl_wdata[15:0]
u_mapper         noise_rd_prb[3:1]                  avg_rd_group
u_interf         second_cycle, stage1.valid         issue_history[0]
u_interf         stage2.valid, stage3.valid         issue_history[1], [2]
===============  =================================  ==================================

6 After the clock tree
======================

The hook was committed (459d0cb) with the [[retimed]] entries and taken through
placement, scan and the clock tree by the current flow (build/syn2), and the check
then ran on that cts.odb with the same scratch configuration. It passed, with scan
held off as [[inserted]] states::

    PASS  rtl          7 of 7 items passed, 1365 s
    note: behind [[retimed]], and never changed in the random cycles: u_combiner.acc0_wdata[0], ... and 1460 more
    note: not a full proof: 2219 of 30706 compare points rest on 20000 random cycles (...)

It proved 7,534 of 9,753 registers' next states, the 103 outputs, and the clocks,
edges, resets and sets of all 9,730 registers. The weakness of trial 2 stays. Of the
registers whose readers rest on random cycles, 1,465 never changed in them, among
them the combiner's accumulator write data, so those readers were not compared in
any cycle that moved them. The routed layout of this synthesis has not been checked.

7 Not checked
=============

The passes of section 4 and 6 are not full proofs. Over 2,200 compare points rest on
random cycles, and up to 1,465 registers behind [[retimed]] never changed in them,
so their readers were not tested by those cycles. The check has not run on a routed
layout of the new synthesis. The combiner has no proof of the own check. No timing,
gatesim, equiv, mutants or other sign-off check was run on the new synthesis past
the clock tree. The supply feed points of signoff/rlm.toml were made again from the
new synthesis's grid, which loses one column of VSS points at the right edge.
