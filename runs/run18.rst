.. ------------------------------------------------------------------
.. run18.rst
.. Whole sign-off of the clock-gated design, run 18
.. ------------------------------------------------------------------

==================================================
Whole sign-off of the clock-gated design, run 18
==================================================

Run 18 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of
commit bc66fc0 with an empty build folder, on 2026-12-23 from 02:25:08 to
04:41:26 UTC (2 h 16 min). It is the first whole run of the clock-gated RTL
(specification, section 11.5) with the tree stage of runs/power.rst, section 3.3.
The release sign-off, ``signoff run signoff/rlm.toml --release``, ran on the same
database. Neither passed, so release 1.1 stays the signed-off release.

The routed layout of run 18 (flow/gds_picture.py on its GDS: Metal2 red, Metal3
green, Metal4 blue, Metal5 yellow) is shown below.

.. image:: run18.png
   :width: 600

1 Result
========

The sign-off ended in::

    SIGNOFF FAIL rlm (not signed off): 25 passed; failed: rtl, structure, ir, clocks;
    not applicable: frozen, rebuilt, levels, faults, record

and the release sign-off in ``SIGNOFF FAIL rlm (not signed off): 26 passed; failed:
rtl, structure, ir, clocks``. The workload power is ``power_mw=29.317`` against the
50 mW goal and release 1.1's 97.633 mW. Of the own scripts, clock-report,
power-sources, handoff, handoff-bad and handoff-compare failed; the others passed.
The stage times, in seconds, are given below::

    synth 95, floorplan 5, macros 7, pins 3, scan 3, grid 4, global 241, stitch 5,
    placed 105, cts 627, route_global 466, routed 1290, eco 465, eco_timing 2316,
    final 15, gds 18, gds_picture 5

2 Misses and their causes
=========================

The misses are given in the table below, each with the change that answers it.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Item
     - Figure and cause
     - Answer
   * - structure
     - ``ind_data[60]`` is a constant output. Record bit 60 is zero (specification, section 8.4), and once the output queue is gated synthesis ties the port low.
     - ``[[allow]]`` entry with its reason in signoff/rlm.toml, and the same exception in scripts/check_liberty.tcl. The structure check alone then passed on run 18's database.
   * - ir
     - The feed points in signoff/rlm.toml are those of release 1.1's die. The gated design's die is 1,933.92 by 1,553.58 um, and two points lie on no strap.
     - Table written again by ``make power-sources`` from run 18's grid. The ir check alone then passed on run 18's database (0.442 mV of drop).
   * - handoff, handoff-bad, handoff-compare
     - The timing view has no arc at the tied ``ind_data[60]``, and check_liberty refused it, which stopped the other two.
     - scripts/check_liberty.tcl (above). The three targets passed on run 18's database with it.
   * - rtl
     - 7 outputs and 1,701 of 9,749 registers reported as different from the RTL, all in gated banks. The check reads the RTL's sg13g2_slgcp_1 instances as blackboxes (``rtl/read_slang-optimised/cells.v`` of its folder).
     - Open, row ``rlm:rtl`` in signoff/pending
   * - clocks
     - 9 of 9,820 register clock pins over 150 ps at the typical corner, worst 194.35 ps at ``u_combiner/sp_wdata[24]``, behind gate ``u_gate_sp_wdata``, whose clock pin stands 777 um from the buffer that drives it.
     - Open, DR-21
   * - clock-report
     - dsp skew 0.639 ns against 0.6 ns, scan_clk span 0.669 ns against 0.6 ns
     - Open, DR-21

On the rtl check, ``make rtl-equiv`` on run 18's synthesized netlist proved all 14
modules, with each ``rlm_clkgate`` matched as a box on both sides, and the sign-off's
own ``equiv`` (final against synthesized netlist) and ``gatesim`` (24 items) passed.
The RTL's gates are the kit cell that the requirement names, so the miss stands as a
'tool:' row with ``make rtl-equiv`` in its place.

3 Clock trees after routing
===========================

The routed layout gave the clock report below (scripts/clock_report.tcl of commit
26998b5, which leaves out antenna diodes, on ``final.odb``). The report inside
``make signoff`` counted the 17 diodes that antenna repair put on dsp clock nets
as sinks, read a dsp skew of 1.028 ns and 4 mixed nets, and failed for that reason as
well. The timing ECO's shift balance also took a diode's arrival (1.683 ns) as the
dsp tree's earliest.

========  ========  ==========  ==========  =====
Mode      Domain    Earliest    Insertion   Skew
========  ========  ==========  ==========  =====
func      dsp       1.995       2.634       0.639
func      rx        1.790       2.230       0.440
func      apb       1.549       2.024       0.475
shift     dsp       1.977       2.616       0.639
shift     rx        2.064       2.504       0.440
shift     apb       2.171       2.646       0.475
shift     all       1.977       2.646       0.669
========  ========  ==========  ==========  =====

Every insertion is within 2.7 ns, so the insertion part of DR-21 holds after
routing. The skew does not. At the tree stage the dsp sinks spread 0.437 ns
(2.252 to 2.689 ns); routed, branches with short wires came up to 0.26 ns earlier,
while the latest, behind gates whose clock pins stand far from their buffer, came
only 0.05 ns earlier. On the latest path the routed wire from ``clkbuf_leaf_1`` to
the gate ``u_gate_sp_wdata`` took 0.186 ns and gave 0.372 ns of slew at the gate,
which then took 0.29 ns. The tree builder treats the gates' clock pins as macro pins and clusters them
apart, four to a net, with no bound on the net's size (154 of 173 gates more than
100 um from their buffer).

Two trials at the tree stage did not answer it. A buffer beside every far gate
added a stage to 154 gated branches (latest dsp sink 2.800 ns). Copying each buffer
beside its far gates, from the same input net, found room for 42 of 155 gates and
made the latest dsp sink 2.811 ns. A third trial took the gates off the roots before
the tree builder, so that the register tree alone was built (latest free dsp sink
2.389 ns against 2.568 ns with the gates), and then hung each gate on the tree net
within 400 um that clocks it in time; only 63 of 140 dsp gates found a net with
room, and with the others left on leaf nets the latest dsp sink was 3.33 ns.
A tree with room kept at each level for the gates near it is the next step.

4 Before and after
==================

Release 1.1 (run 16) and run 18 are compared in the table below. The power parts
come from ``make power-parts`` on each run's power/instances.tsv.

=====================================  ============  ============
Figure                                 Run 16        Run 18
=====================================  ============  ============
Workload power (mW)                    97.63         29.32
Tree leaf buffers, dsp (mW)            37.58         5.13
Tree upper buffers, dsp (mW)           4.35          1.67
Tree buffers, rx and apb (mW)          4.69          0.55
Tree buffers below gates (mW)          0.00          0.34
Tree pads and dummy loads (mW)         3.58          0.22
Functional clock gates (mW)            0.00          0.28
Registers (mW)                         39.78         13.68
SRAM macros (mW)                       3.47          3.47
Other cells (mW)                       4.12          3.91
Registers                              9,828         9,820
Tree buffers, repeaters and pads       2,994         3,390
dsp skew, routed (ns)                  0.381         0.639
rx, apb skew, routed (ns)              0.330, 0.065  0.440, 0.475
Insertion, func, dsp (ns)              2.327         2.634
Insertion, shift, latest tree (ns)     2.518         2.646
scan_clk span (ns)                     0.507         0.669
Worst clock-pin slew, typical (ps)     65.357        194.35
Setup slack, every mode (ns)           +0.359        +0.145
Hold slack, every mode (ns)            +0.022        +0.011
Synthesized cells                      83,707        68,796
Cell area (um2)                        1,499,120     1,333,023
Die area (um2)                         3,197,963     3,004,499
Wire length (um)                       4,180,600     3,858,388
=====================================  ============  ============

The clock tree now takes 8.26 mW and the registers 13.68 mW, against 50.3 and
39.78 mW. Most of what is left in the registers is in the flops that stay on the
free tree, the pipeline registers without an enable among them. The bench figures
are unchanged (interp_cycles 4,608, elem_stall_cycles 0), mutants 90 % and control
mutants 100 %, coverage 94.0 % of lines and 93.4 % of branches.

5 Not run
=========

The three answered misses (structure, ir, handoff) were checked one by one on run
18's database (``signoff run ... --only structure,ir`` and the three handoff
targets), but no whole ``make signoff`` has run with them. The release
sign-off was not repeated.
