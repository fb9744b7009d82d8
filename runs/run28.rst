.. ------------------------------------------------------------------
.. run28.rst
.. Layout of the DR-49 RTL with the gate step mended, run 28
.. ------------------------------------------------------------------

================================================================================
Layout of the DR-49 RTL, run 28
================================================================================

Run 28 is the layout of the RTL that adds the busy levels of the register agents and
ingest (review item DR-49, specification, section 10) to release 1.4, with the gate
step of the tree stage mended after run 27 (``runs/run27.rst``). It is ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of commit f01c490 with an empty
build folder, started on 2026-12-25 at 11:02 UTC. At 12:18 UTC, during the timing
ECO, the clone was moved to commit 835e280, which adds the bench checks of the
verification plan, section 3.12, and differs from f01c490 in the testbench, model,
cases, records and documents alone, none of them an input of a flow stage. The flow
reached the GDS at 13:41 UTC, so the sign-off and the own scripts ran on 835e280's
testbench and configuration. The sign-off ended at 14:35 UTC in::

    SIGNOFF PASS rlm: 29 passed; not applicable: frozen, rebuilt, levels, faults,
    record
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=69142
    die_area_um2=3.108e+06 core_area_um2=3.032e+06 cell_area_um2=1.3801e+06
    wire_length_um=3.8819e+06 power_mw=30.048 period_ns=8.695 setup_slack_ns=0.31945
    hold_slack_ns=0.020754 timed_endpoints=66630 exceptions=34 excepted_endpoints=9396
    max_delays_ns=89.971

All 20 own scripts of ``make signoff`` passed, each bad input refused, and make ended
at 14:56 UTC, 3 h 55 min after the start. The hand-off views' comparison gave::

    Figures compared     4684 (4684 arc tables)
    Largest optimism     0.000 ns, func fast apb_paddr[11] from apb_clk setup_rising
    Largest pessimism    +0.023 ns, shift slow apb_prdata[5] from scan_clk rising_edge
    COMPARE PASS: 4684 figures of 4684 arc tables within 0.002 ns

The layout of run 28 (flow/gds_picture.py, Metal2 red, Metal3 green, Metal4 blue,
Metal5 yellow) is shown below.

.. image:: run28.png
   :width: 600

1 Stages
========

The stage times, in seconds, were the following::

    synth 136, floorplan 6, macros 12, pins 4, scan 6, grid 5, global 287, stitch 4,
    placed 113, cts 779, route_global 443, routed 1713, eco 616,
    eco_timing 5402, final 18, gds 19

Synthesis and placement are run 27's: the synthesized netlists differ only in source
attributes and the placed databases are the same file (SHA-1 a34eda23d986...). The
nine new flops (three busy levels and their synchronizers) moved the placement from
run 26's, and the tree stage found 69 tree wires across an SRAM row and left 23
(run 26: 29 and 15).

2 Tree stage
============

The gate step now keeps a late gate within 300 um of its new net's buffer and undoes
a move that makes the gate's flops later (specification, section 11.4)::

    clock_tree: gate round 1 u_clkctl_dsp/u_mux/u_cell  latest ungated 2.634 ns,
        latest gated 2.864 ns, 4 late gates
    clock_tree: u_combiner/u_gate_moved/u_cell back to clknet_leaf_34_clk_dsp_root,
        2.661 ns on clknet_4_1_0_clk_dsp_root_regs against 2.645
    clock_tree: gate round 1, 5 gates moved, 1 moves undone, 0 idle buffers removed
    clock_tree: u_clkctl_dsp/u_mux/u_cell  latest sink from 2.697 to 2.697 ns,
        0 buffers one size up

Against run 27 on the same placement, the latest dsp sink at the tree stage came in
from 3.150 to 2.697 ns, and the balancing step padded 747 sinks where run 27 padded
6,393. After the tree setup was +0.091 ns and hold -0.372 ns, and after the stage's
repair +0.085 and +0.005 ns (run 26: +0.014 and -0.392 ns, then +0.040 and
+0.041 ns). The latest dsp sinks are now the noise tables of u_combiner/gen_noise[0] and
[1], whose gates hang up to 555 um from their leaf buffers and whose gated trees have
four levels (0.85 ns from gate to flop).

Global routing had no overflow, and after its repair setup was +0.05 ns and hold
-0.11 ns (run 26: +0.03 and -0.01 ns). Detailed routing ended with 0 violations.

3 Timing ECO
============

The ECO took three rounds, against two in run 26, and 90 minutes::

    eco_timing: unrounded slack setup 0.25185276799146994 ns, hold -0.05748346406024781 ns
    eco_timing: unrounded slack setup 0.32046011196155433 ns, hold 0.015828228065128794 ns
    eco_timing: round 2, 0 pins over their slew limit, worst setup 0.3171081265108054 ns,
        worst hold -0.06848966032614578 ns
    eco_timing: round 3, 0 pins over their slew limit, worst setup 0.31945202942668416 ns,
        worst hold 0.0207546208316259 ns

On the ECO's own extraction, whose slow corner has 12 % more capacitance than the
clock report's, the dsp tree's latest sink was 2.751 ns before the ECO and 2.752 ns
after round 2, and the apb tree's 2.882 and 2.729 ns in shift. Round 2's window pads
(957 cells added or changed) brought the dsp skew from 0.716 to 0.510 ns on that
extraction and left -0.068 ns of hold, which round 3 mended with 27 cells.

4 Clocks
========

The own clock report on the final database gives the figures below, against run 26.
Every row is within the limits, but the dsp tree's insertion has 0.021 ns left::

    func     dsp     dsp_clk     8055   5530   140   0.570     2.193     2.679   0.486     0  ok
    func     rx      rx_clk      1431   1227    27   0.804     1.993     2.358   0.365     0  ok
    func     apb     apb_clk      358    262     6   0.443     1.505     1.903   0.398     0  ok
    shift    all     scan_clk    9844      -     -       -     2.166     2.652   0.486     -  ok
    CLOCK PASS

=========================================  ===================  ===================
Figure                                     run 26               run 28
=========================================  ===================  ===================
dsp insertion, func (ns)                   2.592                2.679
rx insertion, func (ns)                    2.336                2.358
apb insertion, func (ns)                   1.870                1.903
Latest tree in shift (ns)                  2.585                2.652
Skew dsp, rx, apb (ns)                     0.479, 0.310, 0.382  0.486, 0.365, 0.398
Span across the trees in shift (ns)        0.493                0.486
Worst clock-pin slew, typical (ps)         104.16               108.99
=========================================  ===================  ===================

5 Sign-off
==========

Every check of the sign-off passed. Its figures against run 26 are given in the table
below. The die grew by 0.49 % with the cell area, since the floorplan sizes the core
from it at the planned utilization (53.74 % at the floorplan, run 26: 53.87 %).

=========================================  ===================  ===================
Figure                                     run 26               run 28
=========================================  ===================  ===================
Setup, worst (ns)                          +0.534               +0.319
Hold, worst (ns)                           +0.030               +0.021
Power on the workload (mW)                 29.186               30.048
Cell area (um2)                            1,376,397            1,380,138
Die (um)                                   1962.24 x 1576.26    1967.04 x 1580.04
Die area (um2)                             3,093,000            3,108,002
Synthesized cells                          68,738               69,142
Wire length (um)                           3,866,035            3,881,888
Static IR drop, VDD and VSS (%)            0.0323, 0.026        0.0323, 0.0339
Mutants, all and control                   26 of 30, 20 of 20   26 of 30, 20 of 20
Coverage, lines and branches (%)           94.3, 93.6           95.3, 94.4
=========================================  ===================  ===================

The worst setup path runs from u_combiner/angle_request to u_combiner/u_cordic/x[0][6]
(run 26: to y[0][2] of the same stage), and the worst hold is at the fast corner, u_combiner/e_i[10]
to the scan input of u_interp/u_fill/first_word[22]. The rtl check passed 7 of 7
items in 3,230 s, with 525 of 30,908 compare points resting on 20,000 random cycles,
as in run 26. The bench's twelve runs took 43 s inside the sign-off, which ran beside
the own scripts and another session's simulations, and the check noted that over
40 s slows the gate and mutant checks.

6 Notes
=======

The dsp tree's insertion has 0.021 ns left against 2.7 ns. Its latest sinks are the
noise tables of u_combiner/gen_noise[0] and [1], whose gates found no net within
300 um early enough, so the gate step left them on leaves up to 555 um away, and
whose gated trees have four levels. The tree stage's latest-sink step grew no
buffer on their paths (0 buffers one size up), which was not traced further. This placement is a trial of one: the gate step's reach of 300 um was chosen
on run 26's and run 27's placements alone, and a further change of the netlist can
place these gates differently.

On the ECO's own extraction the dsp tree read 2.752 ns after round 2, above the
limit, where the clock report's extraction gives 2.679 ns. The ECO extraction scales
the slow corner's capacitance by 1.12 and the clock report's does not, so the ECO's
clock edits act on a more pessimistic view than the report that judges them.

The release sign-off (``signoff run --release``) and its record check were not run
on this database. The kit's extra DRC rules and the density rules were not run.
