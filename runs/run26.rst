.. ------------------------------------------------------------------
.. run26.rst
.. Layout of the mended RTL with the tree mended at the SRAM rows, run 26
.. ------------------------------------------------------------------

================================================================================
Layout of the mended RTL, run 26
================================================================================

Run 26 is the layout of the RTL that mends four defects of release 1.3 and review
item DR-48 (README, RTL freeze), with the flow of commit 3a107b3. That commit adds to
run 25's flow the names given back after the timing ECO's routing (DR-52, commit
0593256) and the tree stage's mending of tree nets across the SRAM rows (DR-54,
DR-55). It is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of
commit 3a107b3 with an empty build folder, started on 2026-12-25 at 04:44 UTC. The
flow reached the GDS at 06:29 UTC, and the sign-off ended at 07:20 UTC in::

    SIGNOFF PASS rlm: 29 passed; not applicable: frozen, rebuilt, levels, faults,
    record
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=68738
    die_area_um2=3.093e+06 core_area_um2=3.0172e+06 cell_area_um2=1.3764e+06
    wire_length_um=3.866e+06 power_mw=29.186 period_ns=8.695 setup_slack_ns=0.53396
    hold_slack_ns=0.029561 timed_endpoints=66560 exceptions=34 excepted_endpoints=9352
    max_delays_ns=89.971

All 20 own scripts of ``make signoff`` passed, each bad input refused, and make ended
at 07:41 UTC, 2 h 57 min after the start (scripts/signoff_summary.sh printed every
line as pass).

The layout of run 26 (flow/gds_picture.py, Metal2 red, Metal3 green, Metal4 blue,
Metal5 yellow) is shown below. Its placed database is run 25's to the last byte
(SHA-1 553443f5a215...), so run 25's placement picture (run25_placed.png) is also run
26's.

.. image:: run26.png
   :width: 600

1 Stages
========

The stage times, in seconds, were the following::

    synth 84, floorplan 5, macros 9, pins 3, scan 5, grid 5, global 264, stitch 5,
    placed 111, cts 593, route_global 472, routed 1574, eco 542,
    eco_timing 2621, final 12, gds 13

Synthesis gave 68,738 cells in the sign-off's count with 9,829 flops, as in run 25.
The synthesized netlist differs from run 25's only in source attributes, and the
placed database is the same file.

The tree stage's new step (specification, section 11.4) found 29 tree wires across
an SRAM row and left 15::

    cts: 29 tree wires across an SRAM row before
    clock_tree: clkbuf_2_1_0_clk_dsp_root_regs moves from (586.3, 910.4) to
        (667.9, 1317.6), across a wall from its 4 loads
    clock_tree: clkbuf_0_clk_dsp_root_regs_wall drives clkbuf_2_1_0_clk_dsp_root_regs
        alone, beside clkbuf_0_clk_dsp_root_regs
    clock_tree: clkbuf_leaf2_12_clk_dsp_root_regs/A moves from
        clknet_5_9__leaf_clk_dsp_root_regs to clknet_5_6__leaf_clk_dsp_root_regs,
        across a wall from its other loads
    clock_tree: u_regs/request_index[0]$_DFF_P_/CLK moves from
        clknet_3_3__leaf_u_regs/request_clk to clknet_3_4__leaf_u_regs/request_clk, ...
    clock_tree: u_regs/request_table$_DFF_P_/CLK moves from
        clknet_3_3__leaf_u_regs/request_clk to clknet_3_4__leaf_u_regs/request_clk, ...
    clock_tree: 16 loads moved off tree nets across a wall, 0 left with no net on
        their side, 2 buffers moved to their loads
    cts: 15 tree wires across an SRAM row after

Of the 15 left, two are the single wires into the two moved buffers. Twelve run from
drivers that are walled off from some of their loads but not from all, which the
step does not move: two dsp leaf buffers to a gate's clock pin each, the apb root's
register tree (7), u_mapper/phase2_clk_split1 (2) and u_regs/u_dsp_agent/start_clk
(1). The last runs from the buffer that
u_regs/request_clk's gate drives, which the tree stage places beside its gate. The tree stage then padded 613 and 66 early
register groups' sinks (run 25: 399, 46 and 1). After the tree the worst slacks were
setup +0.040 ns and hold +0.041 ns (run 25: +0.070 and +0.042 ns).

Global routing had no overflow, and after its repair setup was +0.03 ns and hold
-0.01 ns (run 25: +0.06 and -0.18 ns). Detailed routing ended with 0 violations, and
the eco stage's router report named no net and its open check found none.

The routed clock nets were measured against their pins' half perimeter by a script
of this session on run 25's and run 26's routed.odb (not committed): the routed
length beyond twice the half perimeter summed to 2,367 um over 9 nets in run 25 and
1,187 um over 6 nets in run 26. clknet_5_9__leaf_clk_dsp_root_regs, 1,610 um for a
634 um half perimeter in run 25, is no longer among them. The request_clk leaf that
kept three registers below u_coef_ram still ran 523 um for a half perimeter of
157 um, and u_regs/u_dsp_agent/start_clk's leaf 1,002 um for 262 um.

2 Timing ECO
============

The ECO's extraction before repair gave setup +0.535 ns and hold -0.081 ns (run 25:
+0.560 and -0.228 ns), and the dsp sinks spread from 2.016 to 2.586 ns with the
ECO's late derate (run 25: 1.997 to 2.939 ns). The clock edits made 2 buffer copies
and moved 6 tree buffers to their sinks, among them clkbuf_3_3__f_u_regs/request_clk
to its 3 remaining sinks at (1058.8, 876.2), below the SRAM::

    before repair   setup +0.53521 ns   hold -0.08132 ns
    round 1         setup +0.54611 ns   hold +0.00805 ns   0 router violations
    round 2         setup +0.53392 ns   hold +0.02956 ns   0 router violations

Round 1 changed 140 cells (26 hold buffers) and routed 304 nets again, 42 of them
because a pin stood off their guides. Round 2 padded 266 early register groups with
267 pads and 253 groups of the scan_clk span with 291 (run 25: 2,550 and 168),
changed 565 cells and routed 670 nets again, 3 off their guides. It ended the loop,
with hold over 0.01 ns and no pin over its slew limit. The nets routed anew under a
copy's name took their names back after routing (DR-52): the final netlist's ports
are all connected, and the sign-off's structure check found no unread input.

3 Sign-off
==========

All 29 applicable checks passed. Its figures at the binding corners::

    setup   +0.534 ns  func and capture, slow: u_combiner/angle_request to
                       u_combiner/u_cordic/y[0][2]
    hold    +0.030 ns  func and capture, fast: u_xbuf/ram_a_wdata[16] to
                       u_xbuf_ram A_DIN[16]; shift +0.030 ns on the same path
    clocks  clock-pin slew at the typical corner 104.16 ps (at most 150),
            u_interp/gen_queue[0].u_queue/entry[26]; 0 of 9,829 pins over
    slew    worst u_acc0_ram A_DIN[5] 0.5635 ns against 0.5952 ns (slow)
    ir      VDD 0.0323 %, VSS 0.026 % (at most 3 %)
    power   29.19 mW on the workload, typical corner
    lvs     14 of 14; drc 3 of 3 (the kit's main rules)
    rtl     7 of 7; 525 of 30,872 compare points rest on 20,000 random cycles
    size    64,292 cells, buffers and ties aside (at most 93,000)
    mutants 26 of 30 (all) and 20 of 20 (control); coverage 94.3 % lines,
            93.6 % branches

The kit's extra DRC rules and the density rules were not run; the sign-off leaves
them out at this size, and the block has no fill.

4 Own scripts
=============

The clock report, at the slow corner on the nominal extraction (ns):

=======  ====  ========  =========  =====
Mode     Tree  Earliest  Insertion  Skew
=======  ====  ========  =========  =====
func     dsp   2.113     2.592      0.479
func     rx    2.026     2.336      0.310
func     apb   1.488     1.870      0.382
shift    dsp   2.092     2.571      0.479
shift    rx    2.104     2.414      0.310
shift    apb   2.204     2.585      0.381
shift    all   2.092     2.585      0.493
=======  ====  ========  =========  =====

The insertion limit is 2.7 ns and the skew limit 0.6 ns: CLOCK PASS. The dsp tree's
latest register is 0.239 ns earlier than in run 25 and 0.069 ns later than in run 23;
it is now u_combiner/noise_table[307], behind a functional gate, and no longer a
register of the detoured leaf.

The controller and four-state simulations passed on the final netlist (CLKCTL PASS,
SIM-XCHECK PASS), and the DR-07 controller was refused (6 of 12 windows wrong in each
domain, 19 glitches). The scan trace found 9,777 scan flops, all on the 8 chains, and
226 held spares, and the shift simulation passed every chain (SIM-SCAN PASS). The
floorplan check passed every item: 220 ports buffered at their pins, 42 synchronizer
bits with stages 19.1 um apart at most (limit 20 um), 113 spare groups with every
kind within 167.7 um (limit 175 um). The loop bound is 16 against 20, and the feed
points match the grid (300 VDD, 308 VSS). The ECO's extraction check, the bench's
mutant cases and the floorplan, clock report and feed point checks each refused
their bad inputs.

``make handoff-compare`` compared 4,684 figures of the 12 views with the flat
sign-off timing with its derates: largest optimism 0.000 ns (hold of apb_pwdata[21],
func, slow; tolerance 0.002 ns), largest pessimism +0.023 ns (late clock-to-output of
apb_prdata[10] from scan_clk, capture, slow), margins without the derates +0.004 to
+0.369 ns, and no arc more pessimistic than the derates explain (the largest excess
-0.004 ns). ``make handoff-compare-bad`` refused release 1.2's kind of views (2,332
optimistic arcs; elem_ready's late clock-to-output at the slow corner 0.269 ns
optimistic) and the fast func view written with both corners loaded (elem_ready's
early clock-to-output 3.790 ns optimistic).

5 Before and after
==================

Release 1.3 (run 23), run 25 and run 26 are compared in the table below. ECO
figures are on the ECO's own extraction with its derate, clock figures from the own
clock report, and the rest from the sign-off.

======================================  ============  ============  ============
Figure                                  Run 23        Run 25        Run 26
======================================  ============  ============  ============
Synthesized cells                       68,796        68,738        68,738
After the tree, setup / hold (ns)       --            +0.070/+0.042 +0.040/+0.041
ECO before repair, setup (ns)           +0.112        +0.560        +0.535
ECO before repair, hold (ns)            -0.064        -0.228        -0.081
ECO rounds                              3             3             2
Pads of round 2, windows                139           2,550         267
Pads of round 2, span                   654           168           291
Setup at sign-off (ns)                  +0.138        +0.458        +0.534
Hold at sign-off (ns)                   +0.021        +0.020        +0.030
Cell area (um2)                         1,373,450     1,400,971     1,376,397
Wire length (um)                        3,882,431     3,907,119     3,866,035
dsp insertion, func (ns)                2.523         2.831         2.592
Insertion, shift, latest tree (ns)      2.599         2.825         2.585
dsp skew, func (ns)                     0.379         0.436         0.479
scan_clk span (ns)                      0.485         0.461         0.493
Clock-pin slew, typical (ps)            102.8         340.2         104.2
Power, workload (mW)                    29.60         --            29.19
======================================  ============  ============  ============

6 Release sign-off
==================

``signoff run signoff/rlm.toml --release -j 6`` ran in the clone of run 26 after
``make signoff``. The first attempt, from 07:25 UTC with commit 3a107b3's
configuration, ended in ``SIGNOFF FAIL rlm (not signed off): 29 passed; failed:
rtl``: 71 RTL registers had no partner, ctbl_wdata[0] to [14] among them, and
1,676 registers' next states behind them differed. The sign-off of ``make
signoff`` had passed rtl (7 of 7) on the same database with the same configuration.
The netlist keeps btbl_wdata[0] to [14] and ctbl_wdata[15] of the dsp agent's equal
pairs, and the ``[[retimed]]`` list named btbl_wdata, as release 1.3's netlist
had needed. Commit aad0dfb names ctbl_wdata[0] to [14] and btbl_wdata[15] instead
(DR-56). The second attempt, from 08:30 UTC with that configuration, ended in::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=68738
    die_area_um2=3.093e+06 core_area_um2=3.0172e+06 cell_area_um2=1.3764e+06
    wire_length_um=3.866e+06 power_mw=29.186 period_ns=8.695 setup_slack_ns=0.53396
    hold_slack_ns=0.029561 timed_endpoints=66560 exceptions=34 excepted_endpoints=9352
    max_delays_ns=89.971

Its rtl check passed 7 of 7 items, with 525 of 30,872 compare points on 20,000
random cycles, as in ``make signoff``'s run. Why the two runs judged the stale list
apart was not traced.

7 Not run
=========

- The kit's extra DRC rules and the density rules (no fill in the block).
- DR-53 (the eco stage's own marker list drops a bus bit's backslashes): run 26's
  detailed routing left no marker, so the stage had none to read.
- No trial compared a tree with the wall step and without it on one routed layout;
  the comparison with run 25 is between two whole runs on the same placement.
