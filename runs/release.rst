.. ------------------------------------------------------------------
.. release.rst
.. Releases 1.6 to 1.0 of the rlm hard macro
.. ------------------------------------------------------------------

=====================
rlm release 1.6
=====================

Release 1.6 of ``rlm`` is commit 046c1c9: release 1.5 with the register file mended
so that the apply after an apb reset loads the defaults and an apply stays in flight
until ingest reads free (README, RTL freeze), the bench checks of the verification
plan, section 3.13, the hand-over of overlapping FIRM cells to the legalizer after
repair (DR-57), and the stage ``eco_pins`` that moves two clock pins of the start_clk
tree (DR-58; specification, section 11.4). Its layout is run 29's (``runs/run29.rst``),
``make signoff`` from a clean checkout of commit ab63601 with an empty build folder,
started again at commit 3ba176c after global routing had stopped, with the stage
``eco_pins`` of run 30 (``runs/run30.rst``) on its timing ECO database. Run 30 ran
in a checkout of commit c7ce84e with a copy of run 29's build folder and was moved to
046c1c9 during its sign-off. A build of 046c1c9 runs every stage from the inputs that
runs 29 and 30 ran it from. The commits after it change records and documents only.

**The block is signed off.** The sign-off run of run 30 ended in ``SIGNOFF PASS rlm: 30 passed; not applicable: frozen,
rebuilt, levels, faults``,
and all 20 own scripts of ``make signoff`` passed. The release sign-off,
``signoff run signoff/rlm.toml --release -j 7`` on run 30's database in the same
checkout, beside it, ended::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=69322
    die_area_um2=3.108e+06 core_area_um2=3.032e+06 cell_area_um2=1.3689e+06
    wire_length_um=3.8718e+06 power_mw=29.194 period_ns=8.695 setup_slack_ns=0.5086
    hold_slack_ns=0.020061 timed_endpoints=66638 exceptions=34 excepted_endpoints=9866
    max_delays_ns=89.971

It started at 20:33 UTC and ended at 21:24 UTC. Its record check passed 17 of 17
items, and its rtl check 7 of 7 items in 3,103 s.

runs/signoff.csv holds run 29's figures from ``--record``, and the release sign-off's
record check compared run 30's with them. The block takes 29.194 mW on the
workload (release 1.5: 30.048 mW), with setup +0.509 ns and hold +0.020 ns, on
release 1.5's die of 3,108,002 um2. The clock report gives a dsp insertion of
2.477 ns and 2.450 ns for the latest tree in shift, against 2.7 ns, and the worst
clock-pin slew at the typical corner is 108.31 ps, with no pin over 150 ps (run 29: 309.1 ps). Its 12 timing views are nowhere more optimistic than the sign-off's timing by more
than 0.002 ns (4,684 figures, largest pessimism +0.024 ns). signoff/pending holds
no row. Not run: the kit's extra DRC rules and the density rules (no fill in the
block).

Release 1.5 (commit 835e280) stays buildable: check out 835e280 and run ``make
signoff`` with an empty build folder.

=====================
rlm release 1.5
=====================

Release 1.5 of ``rlm`` is commit 835e280: release 1.4 with the RTL mended for review
item DR-49 (README, RTL freeze), the bench checks of the verification plan, sections
3.11 and 3.12, and the tree stage's gate step that keeps a late gate near its new net
(specification, section 11.4). Its layout and views are those of run 28
(``runs/run28.rst``), ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean
checkout of commit f01c490 with an empty build folder, whose checkout was moved to
835e280 during the timing ECO. The two commits differ in the testbench, model,
cases, records and documents, and in no input of a flow stage, so a build of 835e280
gives run 28's stages. The commits after it change records and documents only.

**The block is signed off.** The sign-off run of run 28 ended in ``SIGNOFF PASS rlm:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and all 20 own
scripts of ``make signoff`` passed. The release sign-off, ``signoff run
signoff/rlm.toml --release``, was not run on run 28's database, so the record check of
release 1.5 has not been made; runs/signoff.csv holds run 28's figures from
``--record``::

    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=69142
    die_area_um2=3.108e+06 core_area_um2=3.032e+06 cell_area_um2=1.3801e+06
    wire_length_um=3.8819e+06 power_mw=30.048 period_ns=8.695 setup_slack_ns=0.31945
    hold_slack_ns=0.020754 timed_endpoints=66630 exceptions=34 excepted_endpoints=9396
    max_delays_ns=89.971

It takes 30.048 mW on the workload (release 1.4: 29.186 mW), with setup +0.319 ns and
hold +0.021 ns, on a die of 3,108,002 um2 (release 1.4: 3,093,000 um2), which the
floorplan sizes from the cell area. The clock report gives a dsp insertion of
2.679 ns and 2.652 ns for the latest tree in shift, against 2.7 ns, and the worst
clock-pin slew at the typical corner is 108.99 ps. Its 12 timing views are nowhere more optimistic than the sign-off's timing by more
than 0.002 ns (4,684 figures, largest pessimism +0.023 ns). signoff/pending
held no row. Not run: the kit's extra DRC rules and the density rules (no fill in the
block).

Release 1.4 (commit aad0dfb) stays buildable: check out aad0dfb and run ``make
signoff`` with an empty build folder.

=====================
rlm release 1.4
=====================

Release 1.4 of ``rlm`` is commit aad0dfb: release 1.3 with the RTL mended for four
defects and review item DR-48 (README, RTL freeze), the timing ECO that gives nets
routed anew their names back (DR-52), and the tree stage that mends tree nets across
the rows of SRAM halos (DR-54, DR-55; specification, section 11.4). Its layout and
views are those of run 26 (``runs/run26.rst``), ``make signoff SIGNOFF_FLAGS="--record
-j 8"`` from a clean checkout of commit 3a107b3 with an empty build folder. Commit
aad0dfb changes only records, documents and the sign-off configuration's
``[[retimed]]`` list after 3a107b3, and no input of a flow stage, so a build of it
gives run 26's stages. The commits after it change records and documents only.

**The block is signed off.** The sign-off run of run 26 ended in ``SIGNOFF PASS rlm:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and all 20 own
scripts of ``make signoff`` passed. The release sign-off,
``signoff run signoff/rlm.toml --release -j 6`` on run 26's database in the clone of
that run, ended::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=68738
    die_area_um2=3.093e+06 core_area_um2=3.0172e+06 cell_area_um2=1.3764e+06
    wire_length_um=3.866e+06 power_mw=29.186 period_ns=8.695 setup_slack_ns=0.53396
    hold_slack_ns=0.029561 timed_endpoints=66560 exceptions=34 excepted_endpoints=9352
    max_delays_ns=89.971

A first release sign-off, with the configuration of commit 3a107b3, failed rtl
alone (4 of 6 items): it found no partner for ctbl_wdata[0] to [14], and 1,676
registers behind them differed, where the sign-off of ``make signoff`` had passed
rtl on the same database and configuration. Synthesis of the mended RTL keeps
btbl_wdata[0] to [14] and ctbl_wdata[15] of the dsp agent's equal pairs, while the
``[[retimed]]`` list still named btbl_wdata, as for release 1.3's netlist. Commit
aad0dfb names the registers that the netlist lacks (DR-56), and the release sign-off
above ran with it, in the clone of run 26. Why the two sign-off runs judged the
stale list apart was not traced.

It takes 29.186 mW on the workload (release 1.3: 29.600 mW), with setup +0.534 ns and
hold +0.030 ns, on release 1.3's die of 3,093,000 um2. The clock report gives a dsp
insertion of 2.592 ns and 2.585 ns for the latest tree in shift, against 2.7 ns, and
the worst clock-pin slew at the typical corner is 104.16 ps. Its 12 timing views are
nowhere more optimistic than the sign-off's timing by more than 0.002 ns (4,684
figures, largest pessimism +0.023 ns). signoff/pending held no row. Not run: the
kit's extra DRC rules and the density rules (no fill in the block).

Release 1.3 (commit 6b027c9) stays buildable: check out 6b027c9 and run ``make
signoff`` with an empty build folder.

=====================
rlm release 1.3
=====================

Release 1.3 of ``rlm`` is commit 6b027c9: the RTL of release 1.2 with the spare cell
groups (specification, section 14.2), the hand-off views that carry the block's
on-chip variation (integration notes, section 7), and the flow, constraints and
scripts of that commit. Its layout and views are those of run 23
(``runs/run23.rst``), ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean
checkout of commit 6b027c9 with an empty build folder. The commits after it change
records and documents only.

**The block is signed off.** The sign-off run of run 23 ended in ``SIGNOFF PASS rlm:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and all 20 own
scripts of ``make signoff`` passed. The release sign-off,
``signoff run signoff/rlm.toml --release -j 6`` on run 23's database in the clone of
that run, ended::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=68796
    die_area_um2=3.093e+06 core_area_um2=3.0172e+06 cell_area_um2=1.3734e+06
    wire_length_um=3.8824e+06 power_mw=29.6 period_ns=8.695 setup_slack_ns=0.13764
    hold_slack_ns=0.020576 timed_endpoints=66872 exceptions=34 excepted_endpoints=9850
    max_delays_ns=89.971

It takes 29.600 mW on the workload (release 1.2: 29.475 mW), with setup +0.138 ns and
hold +0.021 ns, on a die of 3,093,000 um2 (release 1.2: 3,004,499 um2). It holds 113
spare groups of 27 cells (3,051 cells, 0.5 uW of leakage), every row point within
167.4 um of each kind against 175 um. Its 12 timing views are nowhere more optimistic
than the sign-off's timing by more than 0.002 ns (4,684 figures, largest pessimism
+0.022 ns). signoff/pending held no row. Not run: the kit's extra DRC rules and the
density rules (no fill in the block).

Release 1.2 (commit 15d8046) stays buildable: check out 15d8046 and run ``make
signoff`` with an empty build folder.

=====================
rlm release 1.2
=====================

Release 1.2 of ``rlm`` is commit 15d8046: the RTL, flow, constraints and scripts of
that commit. Its layout and views are those of run 20 (``runs/run20.rst``),
``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout of commit
15d8046 with an empty build folder. The commits after it add the Gold generator's
unit testbench (tb/unit/gold, with ``make gold-bad`` in CI) and change records and
documents only.

**The block is signed off.** The sign-off run of run 20 ended in ``SIGNOFF PASS rlm:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and all 19 own
scripts of ``make signoff`` passed. The release sign-off,
``signoff run signoff/rlm.toml --release -j 6`` on run 20's database in the clone of
that run, ended::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=68796
    die_area_um2=3.0045e+06 core_area_um2=2.9298e+06 cell_area_um2=1.3383e+06
    wire_length_um=3.8628e+06 power_mw=29.475 period_ns=8.695 setup_slack_ns=0.12645
    hold_slack_ns=0.021069 timed_endpoints=66857 exceptions=34 excepted_endpoints=9820
    max_delays_ns=89.971

It takes 29.475 mW on the workload (goal 50 mW; release 1.1 97.633 mW), with setup
+0.126 ns and hold +0.021 ns. signoff/pending held no row. Not run: the kit's extra DRC rules and the density rules
(no fill in the block). ``make rtl-equiv-bad`` was run on its synthesized netlist
later and refused both altered netlists (README, Tools).

Release 1.2 was the signed-off release until release 1.3. Release 1.3's first
candidate, commit a8a1c09, was not signed off: run 21 ended its timing ECO with
-0.013 ns of hold at u_regs/u_rx_ack_sync/q (``runs/run21.rst``), and run 22 of
commit dbf1678 failed the sign-off's clocks check (``runs/run22.rst``).

To rebuild release 1.1, check out fb36b52 and run ``make signoff`` with an empty
build folder.

=====================
rlm release 1.1
=====================

Release 1.1 of ``rlm`` is commit fb36b52: the RTL of commit 6f16884 and the flow,
constraints and scripts of fb36b52. Its layout and views are those of run 16
(``runs/run16.rst``), ``make signoff`` from a clean checkout of commit 79493d7 with
an empty build folder. Commit fb36b52 changes only the summary of ``make signoff``
(the summary had misread the verdict line, section 3 of run 16's record) and the
record of figures; the commits after it change records and documents only.

**The block is signed off.** The sign-off run of run 16 ended in ``SIGNOFF PASS rlm:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and all 19 own
scripts of ``make signoff`` passed. The release sign-off,
``signoff run signoff/rlm.toml --release -j 6`` on run 16's database in the clone of
that run, ended::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=83707
    die_area_um2=3.198e+06 core_area_um2=3.1209e+06 cell_area_um2=1.4991e+06
    wire_length_um=4.1806e+06 power_mw=97.633 period_ns=8.695 setup_slack_ns=0.35947
    hold_slack_ns=0.02171 timed_endpoints=66369 exceptions=34 excepted_endpoints=10248
    max_delays_ns=89.971

signoff/pending holds no row. Not run: a whole ``make signoff`` of fb36b52 itself,
the kit's extra DRC rules and the density rules (no fill in the block).

=====================
rlm release 1.0
=====================

Release 1.0 of ``rlm`` is commit dbe488b: the RTL of commit 6f16884 and the flow,
constraints and scripts of dbe488b. Its layout and views are those of run 12
(``runs/run12.rst``), ``make signoff`` from a clean checkout of dbe488b with an empty
build folder. The commits after dbe488b change records, documents and
signoff/pending only; a clean ``make signoff`` at any of them builds the same layout.

**The block is not signed off.** Two items are open, each in signoff/pending with
its figure and cause:

=====================================  ==========================================
Item                                   Figure (run 12)
=====================================  ==========================================
Slew at u_acc0_ram A_ADDR[5], slow     0.6286 ns against 0.5952 ns, in func, shift
corner                                 and capture
Sign-off ``rtl`` check (reason starts  1,786 of 9,704 registers differ; the own
with 'tool:')                          check proves four of the five
                                       modules it runs and times out on
                                       u_combiner
=====================================  ==========================================

1 Release sign-off
==================

``signoff run signoff/rlm.toml --release -j 10`` was run on run 12's final database
(its synthesized netlist, final.odb and final.gds, copied unchanged) from a clone of
commit 6d421ac, which holds run 12's figures in runs/signoff.csv and the pending
list above (its reasons were reworded after, with the same keys). It ran from 19:12
to 20:26 (UTC, 2026-12-21) and ended with::

    SIGNOFF FAIL rlm (not signed off): 28 passed; failed: rtl, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails, so the two pending items failed: the
slew of u_acc0_ram A_ADDR[5] (0.6286 ns against 0.5952 ns at slow in each mode) and
the rtl check. Every other check passed, slack and clocks among them, and the record
check found run 12's 17 figures within 2 % of runs/signoff.csv. The rtl check
counted 1,763 of 9,704 registers differing, where run 12's own sign-off counted
1,786 on the same netlist; the command's count is not the same from run to run.

2 The mission's own checks at release
=====================================

Each was run by ``make signoff`` of run 12 on the final netlist or database, with its
bad input refused:

======================================  ==================================================
Check                                   Result on run 12
======================================  ==================================================
Controller simulation on the routed     CLKCTL PASS: two pulses per window at each
netlist                                 domain's period (8.695 and 16.276 ns), none in
                                        shift, no glitch at hand-over in either phase
Loop bound                              16 dsp_clk cycles at R = 1, 2 and 4 (limit 20)
Throughput goals, workload run          interp_cycles 4,608 (limit 4,608),
                                        elem_stall_cycles 0 (limit 0)
Mutants, main bench alone               28 of 30 and 19 of 20 (bars 26 of 30 and 14 of
                                        20)
Coverage, main bench alone              94.0 % of lines, 93.8 % of branches (bar 90 %)
Scan shift simulation                   SIM-SCAN PASS, 8 chains, 9,843 scan flops
Clock report                            CLOCK PASS, skew at most 0.494 ns, insertion at
                                        most 2.568 ns, 0.591 ns across the trees in
                                        shift
======================================  ==================================================

3 Views
=======

``make signoff`` wrote the hand-off views last, from run 12's final database, and
checked each (README, section Hand-off views). They are build results and are not
committed; ``make handoff`` at the release commit writes them again from the same
flow results.
