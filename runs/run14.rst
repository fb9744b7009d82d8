.. ------------------------------------------------------------------
.. run14.rst
.. SRAM input buffers, mixed tree nets and slew buffers, run 14
.. ------------------------------------------------------------------

==============================================================
SRAM input buffers, mixed tree nets and slew buffers, run 14
==============================================================

Run 14 is a development run of the flow changes that follow run 12. It started from
run 12's synthesized netlist and floorplan (commit dbe488b, RTL of commit 6f16884) in
a clone of commit 64ab1a6 with the timing ECO changes of section 4 added, and was
taken by ``make flow-gds`` to GDS. It then ran the sign-off without the RTL checks,
and the own scripts on its final database. It is not a ``make signoff`` from a clean
checkout.

1 Changes
=========

Each change in the list below removes a fault of run 12 or trial 13.

- A buf_2 at each gate-driven SRAM input, placed in the pin rows (flow/global.tcl).
  It removes u_acc0_ram A_ADDR[5] at 0.6286 ns against 0.5952 ns, whose o21ai_1
  stood at the macro edge with inputs over 553 and 847 um of wire (run 12).
- Every sink of a mixed tree net moves behind a pad, whatever its distance from the
  net's buffer, and the tree stage stops if a mixed net is left (flow/cts.tcl). It
  removes the 200 um threshold of the old pad step, under which a register 193 um
  from its buffer saw 441.79 ps of clock slew (trial 13).
- The clock report counts mixed tree nets per domain and fails on any, with a bad
  case that moves one register onto a mixed net (tests/cases/clock/mixed_net.tcl).
- The timing ECO puts a buf_8 on each net that its extraction shows over a slew
  limit, and repeats its rounds until no pin is over, four rounds at most
  (flow/eco_timing.tcl). It removes the 46 pins over the flow's 1 ns after run 12's
  ECO, worst 1.27 ns at u_interp/coef_4[10] D.
- The ECO's shift balance may add pads ahead of an early tree's scan_clk input, up to
  the latest tree's insertion delay. Run 12's dsp tree had no pad to swap, and the
  span across the trees ended at 0.591 ns against 0.6.
- Detailed routing runs on 12 threads instead of 8.

2 Placement and clock trees
===========================

The global stage buffered all 209 gate-driven SRAM inputs, and 877 cells went into
the pin rows, as in trial 13. The tree stage found 43 mixed tree nets with 44 sinks
and moved them behind pads, and none was left after the SRAM clock pins were
aligned::

    clock_tree: 43 mixed tree nets, 44 sinks moved behind a pad
    clock_tree: 0 mixed tree nets, 0 sinks moved behind a pad
    cts: 0 mixed tree nets

The early-register step then added 51 pads, against 1,061 in run 12, whose tree the
placement had shaped differently. Setup after the tree and its repair was +0.326 ns
and hold +0.024 ns, with 707 hold buffers (run 12: +0.169 ns, +0.035 ns, 731).

On run 12's final database the clock report counts 2 mixed nets on the dsp tree and
1 on the rx tree, which its old verdict did not judge. The earliest rx register of
run 12, u_ingest/u_gold/x1_ready[29], sat on one of them 181 um from the buffer.

3 Routing
=========

Global routing had no overflow. Its repair took setup from -0.17 to +0.13 ns and left
hold at -0.14 ns for the ECO (run 12: -0.43, +0.13 and -0.07 ns), and 116 diodes
went in. Detailed routing took 2,329 s on 12 threads (run 12: 3,193 s on 8) and
ended with no marker. The ECO stage's antenna round put 11 diodes on 7 nets.

4 Timing ECO
============

Extracted before the ECO, setup was +0.23 ns and hold -0.07 ns. The scan_clk span
across the trees was 0.513 ns before any pad change (run 12: 0.699 ns), so the
shift balance added no pad. 331 pins were over the flow's 1 ns slew limit, worst
1.88 ns at u_ingest/cfg_next[48] SCD.

The first version placed each slew buffer halfway between the driver and its loads
and kept the old global-route guides of the net in front of it. The buffer's pin then
lay outside those guides, and after 64 passes the router was left with 41 shorts of
two such nets against the supply straps on Metal4 and Metal5::

    violation type: Short
        srcs: net:VDD net:net34252
        bbox = (939.7400, 1041.4550) - (939.9400, 1063.7800) on Layer Metal4

The buffer now stands beside the driver, and the net in front of it gets a new
global route. Round 1 then put 94 slew buffers on the nets over a limit, resized 40
cells, added 12 repair and 20 hold buffers, and its 389 nets routed to no marker in
four passes. An antenna round put 60 diodes on 33 nets, and the extraction after
the round gave::

    worst slack max 0.28
    worst slack min -0.00
    eco_timing: round 1, 5 pins over their slew limit

The five pins were at 1.01 ns, and three slew buffers drove 10 to 12 loads against
Liberty's fanout limit of 8, since the antenna diodes of their nets count as loads.
Round 2 put one more slew buffer and 7 repair buffers on them, and the detailed
router then stopped with a segmentation fault in its pin access
(FlexPA::genInstRowPattern), on 12 threads. The database of round 1 was taken to
GDS by hand (final.tcl and gds.sh) for the checks of section 5, and round 2 was
started again on 8 threads in a copy (section 6).

5 Sign-off and own scripts on the database of round 1
=====================================================

``signoff run signoff/rlm.toml --only`` with every check but design, bench, coverage,
mutants and rtl (the RTL and its netlist are run 12's) ran on the database of round 1,
with run 12's pending rows for the SRAM pin taken out. Every own script of ``make
signoff`` but the views' comparison ran beside it by ``make signoff-own``. The results
are given in the table below against run 12.

==========================  ===============================  ===============================
Figure                      Run 12                           Run 14, round 1
==========================  ===============================  ===============================
Setup, slow corner          +0.410 ns                        +0.279 ns
Hold, fast corner           +0.023 ns                        -0.0039 ns on one endpoint,
                                                             u_acc1_ram A_DIN[32]
Worst SRAM input slew       0.6286 ns at A_ADDR[5]           0.4671 ns at u_acc0_ram
(limit 0.5952 ns)                                            A_DIN[19], no pin over
Pins over any slew,         1                                0
capacitance or fanout
limit
Clock-pin slew, typical     68.98 ps                         71.71 ps
Mixed tree nets             2 dsp, 1 rx                      0
Skew dsp, rx, apb           0.441, 0.494, 0.210 ns           0.479, 0.407, 0.075 ns
Insertion dsp, rx, apb      2.446, 2.131, 1.378 ns           2.504, 2.175, 1.215 ns
scan_clk span across the    0.591 ns                         0.478 ns
trees (limit 0.6 ns)
IR drop VDD, VSS            0.061 %, 0.055 %                 0.055 %, 0.054 %
Power, workload             100.7 mW                         97.5 mW
DRC, LVS                    0 markers, 14 of 14              0 markers, 14 of 14
Own scripts                 19 of 19                         18 of 18 (views' comparison
                                                             not run)
==========================  ===============================  ===============================

The verdict was ``SIGNOFF FAIL rlm (not signed off): 22 passed; failed: slack,
goals``. Slack failed on the hold endpoint above, which round 2 was to repair, and
goals only because the bench, which measures two of the goals, was left out of the
run; its third goal, the die area, passed. The sign-off counts the antenna diodes as
capacitance and not as fanout, so it found at most 4 loads on a slew buffer where the
flow's own report found 12.

6 Round 2 on 8 threads
======================

Round 2 was started again from the ECO stage's input in a copy of the build, on 8
threads as in run 12. It gave round 1's figures exactly and stopped at the same
point with the same segmentation fault, so the thread count is not its cause. The
same round 2 then ran in a new OpenROAD session on the database that round 1 had
saved, with round 1's extraction, and did not fault. The in-memory state that round
1's routing leaves behind is the trigger, so each round after the first now runs in
a session of its own on the saved database (flow/eco_round.tcl), and the procedures
that both sessions use lie in flow/eco_repair.tcl. A new session also found the
slew buffer names of round 1 taken, so the buffer count now starts from the
database.

The round in the new session put one slew buffer on acc0_rdata[44], resized 4 cells,
added 7 fanout and 3 hold buffers, and its 39 nets routed to no marker in four
passes. Its extraction met setup and hold::

    eco_timing: extracted, after round 2
    worst slack max 0.27
    worst slack min 0.02

It also left 14 pins over the flow's 1 ns, worst 1.47 ns at fanout37411/A, on the
nets of the new fanout buffers. The resizer had counted the antenna diodes of round
1 as fanout against Liberty's limit of 8, which the sign-off does not, and buffered
those nets on placement estimates. The flow's loop would go on to a third round on
them. That third round, and whether the loop ends with no pin over within four
rounds, was not run.

The database of round 2 was taken to GDS by hand, and ``signoff run --only
slack,electrical`` on it passed both checks::

    PASS  electrical   28 of 28 items passed, 426 s
    PASS  slack        57 of 57 items passed, 427 s
    figures: period_ns=8.695 setup_slack_ns=0.27343 hold_slack_ns=0.022258

7 Round 2 with the diodes held out
=================================

The ECO now holds out of repair_design each net that is over Liberty's fanout limit
only with its antenna diodes (commit e3cf54c). Round 2 was run again with that
change by flow/eco_round.tcl, in a session of its own, on a copy of round 1's saved
database and extraction. Three nets, those of slewbuf_5, slewbuf_11 and slewbuf_13
with 10 to 12 loads of which at most 8 are gates, were held out; repair_design
resized 4 cells and added 1 buffer, against 7 fanout buffers before, and 3 hold
buffers went in. The 30 nets of the 9 changed cells routed to no marker, and no
antenna was found. The extraction after the round gave::

    eco_timing: extracted, after round 2
    worst slack max 0.28
    worst slack min 0.02
    eco_timing: round 2, 0 pins over their slew limit

The loop therefore ends after round 2 with no pin over the flow's 1 ns limit or
Liberty's limits. The flow's own report still lists the three slew buffers as over
the fanout limit, since it counts their diodes; the sign-off, which does not, found
at most 4 loads on a slew buffer in section 5. This database was not taken to GDS
or signed off; ``make signoff`` of commit e3cf54c (run 15) is the whole run of the
change.

8 Not run and left open
=======================

- No ``make signoff`` from a clean checkout has run on these changes. Run 14 used run
  12's synthesized netlist, not the synthesis with the register-name hook
  (runs/rtl_check.rst), and its sign-off left out the RTL checks and the bench.
- The database of section 5 is that of round 1. The flow's round 2 in a session of
  its own was run on it (sections 6 and 7); the database of section 6 was signed off
  for slack and electrical only, and that of section 7 not at all.
- The hand-off views were written and checked (``make handoff``, ``make
  handoff-bad``), and their comparison with the sign-off timing was not run.
- Two synchronizers of the register interface have their stages far apart:
  u_ingest/u_cfg_req_sync 348 um and u_regs/u_cfg_ack_sync 272 um from stage 0 to
  the output stage, and the ECO put a slew buffer between the stages of the second.
  The crossings check passes, and the periods leave ample settling time, but the
  stages are not kept together by the flow.
- After the hook, setup after the tree and its repair is +0.063 ns (build/syn2),
  against +0.326 ns on run 12's netlist in this run, so the new synthesis leaves less
  margin before routing. It was not traced further.
