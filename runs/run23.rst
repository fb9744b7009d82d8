.. ------------------------------------------------------------------
.. run23.rst
.. Release 1.3 run with spare groups and derated views, run 23
.. ------------------------------------------------------------------

================================================================================
Release 1.3 run with spare groups and derated views, run 23
================================================================================

Run 23 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of
commit 6b027c9 with an empty build folder, started on 2026-12-24 at 03:27:13 UTC.
The flow reached the GDS at 04:45 UTC, and the sign-off ended in::

    SIGNOFF PASS rlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All 20 own scripts of ``make signoff`` passed with their bad inputs, and the target
ended in ``signoff: PASS`` at 05:13:08 UTC, 1 h 46 min after the start.

The release sign-off, ``signoff run signoff/rlm.toml --release -j 6`` on run 23's
database in the clone of the run, started at 05:04:33 UTC once the record was written
and ended in ``SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, with the record check's 17 items within 2 % of the figures recorded.

Commit 6b027c9 holds release 1.3's spare groups and derated views (run 21) with the
fixes of runs 21 and 22: both stages of each synchronizer on one clock net, pads that
take no sink past its tree's latest, tree buffers moved to sinks that stand away from
them, pads given back by the latest tree, an ECO loop that ends only on 0.01 ns of
hold and stops on a last round with a miss, and the feed points of the larger die.
The RTL, the constraints and the synthesized netlist are those of release 1.2.

The layout of run 23 (flow/gds_picture.py, Metal2 red, Metal3 green, Metal4 blue,
Metal5 yellow) and its placement (flow/picture.py on placed.odb, with each spare
group as a red square) are shown below.

.. image:: run23.png
   :width: 600

.. image:: run23_placed.png
   :width: 600

1 Stages
========

The stage times, in seconds, with a trial of the ECO and the views' bad case on run
22's database beside the first half::

    synth 49, floorplan 2, macros 4, pins 2, scan 2, grid 3, global 167, stitch 3,
    placed 58, cts 327, route_global 200, routed 623, eco 246, eco_timing 2607,
    final 9, gds 10

The placement is run 21's and run 22's (the same placed database): 113 spare groups
of 27 cells, every row point within 167.4 um of each kind (limit 175 um), 42
synchronizer bits with their stages 19.1 um apart at most. The tree stage joined 15
synchronizer bits onto one clock net and found 27 together already.

2 Timing ECO
============

The ECO's slacks on its own extraction::

    before repair   setup +0.11184 ns   hold -0.06352 ns
    round 1         setup +0.13911 ns   hold -0.01511 ns   2 pins over a slew limit
    round 2         setup +0.13764 ns   hold +0.00636 ns   none
    round 3         setup +0.13764 ns   hold +0.02058 ns   none

Round 2's hold was below the 0.01 ns target, so round 3 ran, and ended the loop. Before
round 1 the ECO copied 6 tree buffers beside far sinks and moved 4 to their sinks
(the leaf buffers of u_combiner/power_clk and u_regs/request_clk that had left 8 pins
over the slew limit in run 22), and left no net over its slew target. The apb tree,
0.038 ns later than the others on the estimate, gave back one of the four pads on its
scan_clk input (clkpad_433), and the rx tree took two new pads. Round 2 added 139
pads for the domains' windows and 654 for the scan_clk span (1,751 in all in run 22).

The ECO began from other figures than run 22's (setup +0.09496 ns and hold
-0.07710 ns before repair), on the same placement and with the same tree-stage
code. The two tree-stage logs differ in one line, the wire length after the last
legalization (3318249.8 um in run 22, 3318247.0 um in run 23), so the two runs part
there. A trial build in the work folder, with the same tree-stage and ECO code as run
22, gave run 22's ECO figures to the last digit, so the difference comes with the run
and not with the code. Its cause was not found, and the runs of this flow do not
repeat exactly.

3 Sign-off
==========

All 29 checks that apply passed, the lock among them. The main figures against the
limits:

==============================  ===========================================  ===============
Item                            Run 23                                       Limit
==============================  ===========================================  ===============
Setup, every mode (slow)        +0.138 ns, u_interp lane 0 pilot_im[5] to     0
                                prod_ii[31]
Hold, every mode (fast)         +0.021 ns, u_acc0_ram bist_addr[5] to the     0
                                SRAM's A_BIST_ADDR[5]
Clock-pin slew, typical         102.8 ps (u_interp/window[74]), none over    150 ps
Port skew                       0.305 ns at most (scan_clk, shift)            0.5 to 1.2 ns
Slew, capacitance, fanout       no pin over; worst slew u_est0_ram            Liberty and SDC
                                A_BIST_DIN[30] 0.481 ns against 0.595 ns
Static IR drop                  VDD 0.0285 %, VSS 0.0308 %                   3 %
Power, workload, typical        29.60 mW                                     50 mW (goal)
Cells in the size check         64,389 (buffers and ties aside)              93,000
Die                             3,093,000 um2 (1962.24 x 1576.26 um)         3,220,000 um2
Mutants, main bench             26 of 30 and 20 of 20                        26 of 30, 14 of 20
Coverage, main bench            94.1 % lines, 93.4 % branches                 90 %
==============================  ===========================================  ===============

The rtl check passed 7 of 7 items; 520 of its 30,845 compare points rest on 20,000
random cycles and not on a proof. DRC ran the kit's main rules; the extra rules and
density were not run, as in every run.

4 Own scripts
=============

The clock report, at the slow corner on the nominal extraction (ns):

=======  ====  ========  =========  =====
Mode     Tree  Earliest  Insertion  Skew
=======  ====  ========  =========  =====
func     dsp   2.144     2.523      0.379
func     rx    1.867     2.334      0.467
func     apb   1.685     2.153      0.468
shift    dsp   2.114     2.493      0.379
shift    rx    2.132     2.599      0.467
shift    apb   2.128     2.597      0.469
shift    all   2.114     2.599      0.485
=======  ====  ========  =========  =====

The insertion limit is 2.7 ns and the skew limit 0.6 ns. The latest register in shift
is 0.071 ns earlier than in run 22. The floorplan check passed every item (spares
167.4 um against 175 um), the scan trace found 9,768 scan flops on the chains and 226
held spares, and the power feed points matched the grid (300 VDD and 308 VSS points).

``make handoff-compare`` compared 4,684 figures of the 12 views with the flat
sign-off timing with its derates: largest optimism 0.000 ns (tolerance 0.002 ns),
largest pessimism +0.022 ns (shift slow apb_prdata[22] from scan_clk, late
clock-to-output), and no arc more pessimistic than the derates explain (the largest
excess -0.004 ns). ``make handoff-compare-bad`` refused release 1.2's kind of views
(2,335 optimistic arcs; elem_ready's late clock-to-output at the slow corner
0.276 ns optimistic) and the fast func view written with both corners loaded
(elem_ready's early clock-to-output 4.020 ns optimistic).

``make spare-allowance`` on run 23's timing table: 92 of 20,735 setup endpoints of
func at the slow corner are below the 1.0 ns allowance of a spare change (u_interp 60,
u_mapper 18, u_combiner 7, u_est0_ram 4, u_xbuf 3). ``make power-parts``: the 3,051
spare cells draw 0.5 uW of leakage, which power_mw counts.

5 Before and after
==================

Release 1.2 (run 20) and run 23 are compared in the table below. Skew and insertion
come from the clock report, the views' figures from ``make handoff-compare``.

======================================  ============  ============
Figure                                  Run 20        Run 23
======================================  ============  ============
Synthesized cells                       68,796        68,796
Registers                               9,820         9,820
Spare cells                             0             3,051
Tree buffers, repeaters and pads        4,041         3,656
Cell area (um2)                         1,338,258     1,373,450
Die area (um2)                          3,004,499     3,093,000
Wire length (um)                        3,862,777     3,882,431
Workload power (mW)                     29.47         29.60
Setup slack, every mode (ns)            +0.126        +0.138
Hold slack, every mode (ns)             +0.021        +0.021
dsp skew, func (ns)                     0.491         0.379
rx skew, func (ns)                      0.348         0.467
apb skew, func (ns)                     0.454         0.468
Insertion, func, dsp (ns)               2.642         2.523
Insertion, shift, latest tree (ns)      2.632         2.599
scan_clk span (ns)                      0.499         0.485
Worst clock-pin slew, typical (ps)      131.519       102.796
Views, largest optimism (ns)            0.235         0.000
Views, largest pessimism (ns)           --            +0.022
======================================  ============  ============

Run 20's views are release 1.2's, which carried no derate; the derated views that
release 1.3's scripts made from run 20's database were at most 0.000 ns optimistic and
+0.023 ns pessimistic.

The die grew by 88,501 um2 (2.95 %), which is the spare groups' share of the 54 %
starting utilization: the floorplan reserves 46,593.8 um2 for them. The power grew by
0.13 mW, of which the spares' leakage is 0.5 uW; the rest comes with the ECO's other
pads and the moved buffers.

6 Not run
=========

- The kit's extra DRC rules and the density rules (no fill in the block).
- A trial change that takes a spare flop into a gated bank (DR-23).
- The read paths of the SRAMs beside the moved spare groups were not compared with
  run 20's one by one (DR-28); the worst setup path is in u_interp, away from them.
