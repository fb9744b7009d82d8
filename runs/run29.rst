.. ------------------------------------------------------------------
.. run29.rst
.. Layout of the default apply mend, run 29
.. ------------------------------------------------------------------

================================================================================
Layout of the default apply mend, run 29
================================================================================

Run 29 is the layout of the RTL in which the apply after an apb reset loads the
defaults and an apply stays in flight until ingest's busy level reads free
(specification, section 10), on release 1.5's flow. It is ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of commit ab63601 with an empty
build folder, started on 2026-12-25 at 16:17 UTC. That first attempt stopped in
global routing at 16:47 UTC (section 1). After the flow change of commit 3ba176c,
``make signoff`` was started again in the same clone at 17:00 UTC. The inputs of
every stage from synthesis to the clock tree were unchanged, so their databases were
kept, and the run went on from global routing. At 17:31 UTC, in detailed routing,
the clone was moved to commit 734b56c, which adds the bench checks of the
verification plan, section 3.13, and differs from 3ba176c in the testbench, model,
cases and documents alone, none of them an input of a flow stage. The flow reached
the GDS at 19:35 UTC, so the sign-off and the own scripts ran on 734b56c. The
sign-off ended at 20:32 UTC in::

    SIGNOFF FAIL rlm (not signed off): 28 passed; failed: clocks; not applicable:
    frozen, rebuilt, levels, faults, record
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=69322
    die_area_um2=3.108e+06 core_area_um2=3.032e+06 cell_area_um2=1.3689e+06
    wire_length_um=3.8733e+06 power_mw=29.195 period_ns=8.695 setup_slack_ns=0.50843
    hold_slack_ns=0.020034 timed_endpoints=66638 exceptions=34 excepted_endpoints=9866
    max_delays_ns=89.971

The clocks check failed on five register clock pins of one leaf at 309.1 ps against
150 ps (section 4). Run 30 (``runs/run30.rst``) mends them by an ECO stage on this
layout. The layout of run 29 is shown below (flow/gds_picture.py, Metal2 red, Metal3
green, Metal4 blue, Metal5 yellow).

.. image:: run29.png
   :width: 600

1 First attempt
===============

The first attempt kept run 28's flow. Its global routing stage stopped after the
repair, in the placement check ahead of the incremental route::

    [WARNING DPL-0005] Overlap check failed (1).
     u_regs/u_rx_agent/u_request_sync/q$_DFF_PN0_ (sg13g2_sdfrbpq_2) overlaps
     spare_r07c05_xnor2_0 (sg13g2_xnor2_1)
    [ERROR DPL-0033] detailed placement checks failed.

The placement stage fixes both stages of every synchronizer (FIRM) beside each
other, and the spare groups are FIRM too. The repair of the global routing stage
had sized the second stage of the rx agent's request synchronizer from sdfrbpq_1 to
sdfrbpq_2, whose added width ran into the spare xnor2 that abuts it, and the
legalizer moves no FIRM cell. Run 28's repair sized no FIRM cell, so the hazard had
not shown before. The new ``flow/firm_cells.tcl`` finds FIRM standard cells that
overlap each other after a repair and hands each one that is not a spare to the
legalizer, which fixes it again afterwards. The global routing stage and every round
of the timing ECO call it before their legalization. The tree stage's repair, which
runs before it, sized no FIRM cell in run 29, and an overlap that it left would be
taken up by the global routing stage. In run 29 the stage released that one flop,
and it was legalized a row away::

    firm_cells: u_regs/u_rx_agent/u_request_sync/q$_DFF_PN0_ (sg13g2_sdfrbpq_2)
        overlaps a fixed neighbour, legalized

The synchronizer's stages were 19.14 um apart at most after placement
(u_regs/u_bist_sync), within the 20 um of the plan, and the sign-off's reading of
the final layout is given in section 5.

2 Placement and tree
====================

Synthesis gave 69,322 cells (run 28: 69,142), 180 more, although the RTL adds one
flop: the applied copy now loads from a choice of the defaults and the staged
registers. The floorplan came out at the same core
size as run 28's (1946.88 x 1557.36 um) with a utilization of 53.78 % (run 28:
53.74 %). The tree stage found 63 tree wires across an SRAM row and left 24 (run 28:
69 and 23). Its gate step moved 7 gates and undid one move, and the latest sinks
came out as follows::

    clock_tree: gate round 1 u_clkctl_dsp/u_mux/u_cell  latest ungated 2.606 ns,
        latest gated 2.700 ns, 1 late gates
    clock_tree: gate round 1, 7 gates moved, 1 moves undone, 0 idle buffers removed
    clock_tree: u_clkctl_dsp/u_mux/u_cell  latest sink from 2.606 to 2.606 ns,
        0 buffers one size up
    clock_tree: u_clkctl_rx/u_mux/u_cell   latest sink from 2.671 to 2.671 ns,
        0 buffers one size up

After the stage's repair setup was +0.038 ns and hold +0.037 ns (run 28: +0.085 and
+0.005 ns). Global routing had no overflow, and after its repair setup was +0.15 ns
and hold +0.02 ns (run 28: +0.05 and -0.11 ns). Detailed routing ended with 0
violations.

3 Timing ECO
============

The ECO took three rounds and 110 minutes (run 28: three rounds, 90 minutes)::

    eco_timing: unrounded slack setup 0.03947331462311424 ns, hold -0.05915657020567659 ns
    eco_timing: unrounded slack setup 0.5312026524561076 ns, hold 0.0008593681565156937 ns
    eco_timing: round 2, 3 pins over their slew limit, worst setup 0.55963679718856 ns,
        worst hold 0.01790179166686558 ns
    eco_timing: round 3, 0 pins over their slew limit, worst setup 0.5826139735560412 ns,
        worst hold 0.020034752202099677 ns

Rounds 1 and 2 each left two or three pins at the flow's own 1 ns slew limit on the
ECO's extraction (u_interp/coef_4[18] and two inputs of u_coef_ram after round 2),
which round 3 mended with two cells. No FIRM cell overlapped in the ECO rounds.

4 Clocks
========

The own clock report on the final database passed, with more room on the dsp tree
than run 28 had. The figures are given below, with run 28's in the table::

    func     dsp     dsp_clk     8055   5530   140   0.574     2.009     2.477   0.468     0  ok
    func     rx      rx_clk      1431   1227    27   0.833     2.024     2.433   0.409     0  ok
    func     apb     apb_clk      359    262     6   0.472     1.665     2.096   0.431     0  ok
    shift    all     scan_clk    9845      -     -       -     1.982     2.450   0.468     -  ok
    CLOCK PASS

=========================================  ===================  ===================
Figure                                     run 28               run 29
=========================================  ===================  ===================
dsp insertion, func (ns)                   2.679                2.477
rx insertion, func (ns)                    2.358                2.433
apb insertion, func (ns)                   1.903                2.096
Latest tree in shift (ns)                  2.652                2.450
Skew dsp, rx, apb (ns)                     0.486, 0.365, 0.398  0.468, 0.409, 0.431
Span across the trees in shift (ns)        0.486                0.468
Worst clock-pin slew, typical (ps)         108.99               309.1 (5 pins over)
=========================================  ===================  ===================

The sign-off's clocks check failed in every mode on the slew at the typical corner::

    fail slew/func/typ_1p20V_25C: 309.1 ps (at most 150),
        u_regs/u_dsp_agent/ctbl_wdata[27]$_DFF_P_/CLK; 5 of 9839 pins over

The five pins are the sinks of clkbuf_3_3__f, a leaf of the gated start_clk tree of
u_regs/u_dsp_agent: ctbl_wdata[26], [27] and [31] at y = 871 to 924 um and
btbl_addr[5] and btbl_wdata[13] at y = 1083 to 1129 um. The tree stage left the leaf
across the SRAM row from four of them (one of the 24 tree wires across a row). Its
input net, from clkbuf_0 of the same tree, already had 8 loads, so the timing ECO
could not give it a copy and moved it to the centre of its five sinks instead
(``clkbuf_3_3__f ... moves from (1114.8, 928.0) to its 5 sinks at (1126.3,
979.6)``), 60 to 180 um from the three sinks below and 100 to 150 um from the two
above. The ECO judges sink slew at the slow corner against 0.17 ns on its own
extraction and did not flag the net again after the move. Run 30 moves the two upper
pins to the neighbouring leaf clkbuf_3_1__f of the same tree and depth, which
clocks three registers beside them.

5 Sign-off
==========

Every other check of the sign-off passed. Its figures against run 28 are given in the
table below. The die is run 28's, since the floorplan's core size came out the same.

=========================================  ===================  ===================
Figure                                     run 28               run 29
=========================================  ===================  ===================
Setup, worst (ns)                          +0.319               +0.508
Hold, worst (ns)                           +0.021               +0.020
Power on the workload (mW)                 30.048               29.195
Cell area (um2)                            1,380,138            1,368,929
Die (um)                                   1967.04 x 1580.04    1967.04 x 1580.04
Synthesized cells                          69,142               69,322
Wire length (um)                           3,881,888            3,873,300
Static IR drop, VDD and VSS (%)            0.0323, 0.0339       0.0313, 0.0294
Mutants, all and control                   26 of 30, 20 of 20   26 of 30, 20 of 20
Coverage, lines and branches (%)           95.3, 94.4           95.5, 94.6
=========================================  ===================  ===================

The worst setup path runs from ind_ready to the gate of u_mapper/u_gate_output_head,
and the worst hold is at the fast corner, u_combiner/theta_next[22] to the scan input
of u_interp/remainder[5]. The rtl check passed 7 of 7 items in 3,194 s. The mutant
check's four survivors are those of run 28 (verification plan, section 8). The
bench's twelve runs took 48 s inside the sign-off, beside the own scripts and another
flow run, and the check noted that over 40 s slows the gate and mutant checks.

All own scripts of ``make signoff`` that had ended by then passed. The make was
stopped once run 30 had started, so the hand-off views of run 29 were not written
or compared.

6 Notes
=======

The clock-pin slew that failed here is not judged by the ECO, which reads sink slew
at the slow corner on its own extraction and moved the leaf after that reading. A
move to the centre of two groups of sinks far apart can make the slew worse, and the
ECO does not read it again. Run 30's stage is written for this layout alone
(specification, section 11.4). The kit's extra DRC rules and the density rules were
not run.
