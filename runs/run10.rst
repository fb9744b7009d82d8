.. ------------------------------------------------------------------
.. run10.rst
.. First make signoff from a clean checkout, run 10
.. ------------------------------------------------------------------

==================================================
First make signoff from a clean checkout, run 10
==================================================

Run 10 is the first ``make signoff`` as a whole. A fresh clone of commit 0327d25 was
given an empty build folder, and ``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran
towards the hand-off views without a hand in between. The RTL is that of commit
6f16884, as in run 9. Run 11 is a trial of the next ECO fix on run 10's ECO database
(section 7). The machine that ran both was stopped four minutes into run 10's
sign-off step and lost its build folders, so run 10 has no sign-off verdict and no
results of the project's own scripts, and run 11 ended with its ECO stage. Run 12
(runs/run12.rst) is the next clean ``make signoff``, at a commit that holds run 11's
ECO stage.

1 Changes from run 9
====================

Each change of commit 0327d25 is given in the table below with the finding of run 9
that called for it.

==================================================  ==================================================
Change                                              Finding of run 9
==================================================  ==================================================
Gates that drive an SRAM input and at most three    u_est0_ram A_MEN at 0.623 ns against 0.595 ns,
other pins (the wrappers' enables and address       driven by a nor2b_1 106 um from the pin
muxes, 33 cells) join the pin registers in the
rows at the macro edge
A register on a tree net that also drives the       u_ingest/stray_count[0] 491 um from the level-6
next level, more than 200 um from that net's        buffer of its net, 202 ps of clock slew at the
buffer, gets a buf_8 pad beside it                  typical corner against 150 ps
Repair, legalization, reroute, antenna rounds,      setup -0.138 ns behind a buf_1 that the ECO's
fill and the extraction checks of the timing ECO    repair added blind to a net routed at 195 fF
form a round that runs twice, the second on the
first round's extraction
==================================================  ==================================================

2 Placement and clock trees
===========================

The global stage placed 205 port buffers at their pins and fixed 701 SRAM pin cells
in rows at the five macro edges, 33 more than run 9::

    global: 120 pin registers in 7 rows at y 140.1
    global: 216 pin registers in 8 rows at y 935.0
    global:  56 pin registers in 8 rows at y 1194.7
    global: 180 pin registers in 8 rows at y 1267.3
    global: 129 pin registers in 7 rows at y 158.3

Detailed placement's repair inserted 568 buffers for 626 slew and 120 fanout
violations against the 1 ns limit (run 9: 553 for 579 and 131). After the tree and
its repair (731 hold buffers) the placement parasitics gave +0.169 ns setup and
+0.035 ns hold. The tree builder left no register more than 200 um from a buffer
that also drives the next level, so the new pad step added nothing::

    clock_tree: 0 registers more than 200.0 um from their tree buffer padded

3 Routing
=========

Global routing ended without overflow (31.2 % of the resources used) and with
-0.43 ns setup on its own parasitics. Its repair (83 buffers for slew and load, 3 for
setup, 11 for hold) left +0.13 ns setup and -0.07 ns hold, and 129 diodes were
inserted. Detailed routing took 38.2 minutes of routing proper with 21,834, 6,895,
6,330, 198, 20, 5, 5 and 0 markers on its passes. The antenna ECO stage found no
router marker and no antenna to repair.

4 Timing ECO
============

Extracted before the ECO, the routed layout met setup by +0.41 ns and missed hold by
-0.06 ns. The shift balance swapped eight pads and narrowed the scan_clk span across
the three trees from 0.699 to 0.575 ns::

    eco_timing: shift span across the trees 0.699 ns
    eco_timing: u_clkctl_rx/u_mux/u_cell clkpad_1062 to sg13g2_dlygate4sd1_1, span 0.629 ns
    ...
    eco_timing: u_clkmux_apb/u_cell clkpad_1067 to sg13g2_buf_8, span 0.575 ns

The first repair round resized 115 cells and inserted 25 buffers for 153 slew and
5 fanout violations against the 1 ns limit, and 15 hold buffers. Its 181 changed cells
and 534 nets were routed again to no marker. Extracted after that round, setup had
fallen from +0.41 to -0.68 ns (TNS -23.58 ns). The worst path runs through a fanout
buffer that the round inserted::

    2  0.012  0.102  0.357  2.549 ^ u_mbist/hold$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    3  0.183  0.301  0.373  2.921 ^ place32219/X (sg13g2_buf_4)
    8  0.351  2.199  1.742  4.664 ^ fanout37348/X (sg13g2_buf_1)
    ...
                                  -0.681   slack (VIOLATED)

This is the fault of run 9 again, larger. The resizer had only the SPEF, so the nets
that it made fell back to wire-load models (EST-0027), which carry no wire here, and
it took a buf_1 for a net that was routed at 351 fF. The second round could not see
the miss for the same reason: it reported no setup violation at -0.68 ns, changed 17
cells for slew and one for hold, and ended at +0.41 ns setup and +0.02 ns hold, the slew repair of its 36 violations
having resized the blind buffer with the rest (8 resized, 8 buffers).

5 Sign-off
==========

Not obtained. The sign-off step had started at 13:17 (UTC, 2026-12-21) on the final
database when the machine was stopped; its output folder was lost with the build
folder.

6 The project's own scripts
===========================

Not run: they follow the sign-off step in ``make signoff``.

7 Trials
========

7.1 Two repair rounds on run 9
------------------------------

Run 9's ECO database was taken through the two-round stage of commit 0327d25 before
run 10 began. The first round repeated run 9's ECO exactly (144 cells, 412 nets,
setup -0.14 ns after it). The second round's repair_timing then reported no setup
violation, changed 10 cells for slew and ended at -0.114 ns. Loaded with the same
SPEF over placement estimates, the same session's repair_timing found the four
failing endpoints and met them with one upsized buffer (+0.030 ns with estimates).
The wire-load fallback, not the lack of a second round, is the cause.

7.2 Placement estimates under the SPEF, run 11
----------------------------------------------

Commits 8c1efbb and 9f13cfd make the ECO stage load placement estimates before each
SPEF and again at the start of each round, so that the resizer has a model for the
nets that it makes. The first version stopped with EST-0104 (inconsistent parasitics
state) when the pad swaps and the filler removal came between the loading and the
repair; the second loads the parasitics again after them. Run 11 is that stage, run
at the flow's thread count on run 10's ECO database, so it is what ``make signoff``
at commit 9f13cfd would give. The table below compares the two.

==================================  ==============================  ==============================
After                               Run 10 (commit 0327d25)         Run 11 (commit 9f13cfd)
==================================  ==============================  ==============================
Extraction before the ECO           +0.41 ns setup, -0.06 ns hold   the same database
First round                         181 cells, 534 nets             173 cells, 503 nets
Extraction after the first round    -0.68 ns setup (TNS -23.58),    +0.41 ns setup (TNS 0),
                                    +0.02 ns hold                   +0.01 ns hold
Second round                        36 slew violations; 8 resized,  37 slew violations; 12 resized,
                                    8 buffers, 1 hold buffer; 17    1 hold buffer; 13 cells, 65
                                    cells, 32 nets                  nets
Extraction after the second round   +0.41 ns setup, +0.02 ns hold;  +0.41 ns setup, +0.02 ns hold;
                                    u_acc0_ram A_ADDR[5] 0.63 ns    u_acc0_ram A_ADDR[5] 0.63 ns
                                    against 0.60 ns                 against 0.60 ns
==================================  ==============================  ==============================

Run 11's final stage and a sign-off of slack, clocks and electrical on its database
were started after its ECO and were lost with the machine. On the ECO's own
extraction only u_acc0_ram A_ADDR[5] was left over a limit (0.63 ns against the
SRAM's 0.60 ns); 46 nets were over the flow's own 1 ns limit, which is not a
sign-off limit.

7.3 The rtl check
-----------------

The sign-off ``rtl`` check fails on run 9 with 1,764 of 9,704 registers unmatched or
differing, where it gave 110 on run 8's netlist of the same RTL except
rlm_cordic.sv. Every register that it lists without a partner has one in the
synthesized netlist with the same function as far as the RTL shows. They fall into
the kinds given in the table below.

======================================  =====================================================
Kind                                    Registers
======================================  =====================================================
Equal registers merged by synthesis     hdr_s, hdr_half and sf_half into u_combiner's
                                        current_s, current_subframe[0] and sf_subframe[0];
                                        ctbl_we, ctbl_addr and btbl_wdata into the dsp
                                        agent's btbl_we, btbl_addr and ctbl_wdata;
                                        u_interf second_cycle and the stage valid bits into
                                        issue_history; u_combiner rotator_valid, _second and
                                        _imag into own_history; noise_rd_prb[3:1] into
                                        avg_rd_group
Copies of a sign bit                    sp_wdata, CORDIC x[0] and y[0] bits, mapper
                                        output_queue[94:88]
Constant or merged bits                 header_word[7:6] and c_init[0] (constant 1); CORDIC
                                        stage-1 angle bits 3 to 12 (bit 11 or its inverse)
Array words renamed by the memory pass  close_pci[1] and tracked_pci[1]
Registers made or recoded by Yosys      u_combiner state (one-hot, state[0] and state[2]
                                        kept), read-address copies, the mapper's ROM output
                                        registers
Same name on both sides, not paired     u_interf count and context_s
======================================  =====================================================

Every register that reads an unpaired register is then counted as differing, and
their readers in turn: the combiner's noise_table alone gives 864. Run 8's check
paired every kind above but the CORDIC angles. A synthesis trial with FSM recoding
off and the ROMs and small arrays mapped under their RTL names (a
SYNTH_CANONICALIZE_TCL hook) removed the recoded and unnamed registers, and the check
on its floorplan netlist still failed with 1,689 of 9,750, with u_interf count and
context_s again unpaired under the same names on both sides. The row stands in
signoff/pending with a reason that starts with 'tool:'. The project's own check,
``make rtl-equiv`` (verification plan, section 9), proved u_regs, u_mapper, u_ingest
and u_interf of the synthesized netlist and timed out on u_combiner after 3,600 s, so
the combiner has no stand-in proof yet.

8 Not run and left open
=======================

- Run 10's sign-off and own scripts: not obtained (section 5); run 12 repeats them.
- u_acc0_ram A_ADDR[5] at 0.63 ns against 0.60 ns after both ECO rounds, in runs 10
  and 11. Its cause is not yet read from the layout; run 12 records it.
- The rtl check (section 7.3), and the combiner's stand-in proof, which timed out.
