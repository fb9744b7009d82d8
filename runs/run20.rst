.. ------------------------------------------------------------------
.. run20.rst
.. Whole sign-off of release 1.2, run 20
.. ------------------------------------------------------------------

====================================================
Whole sign-off of the power-recovered design, run 20
====================================================

Run 20 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of
commit 15d8046 with an empty build folder, on 2026-12-23 from 12:48:12 to
16:11:32 UTC. The release sign-off, ``signoff run signoff/rlm.toml --release -j 6``,
ran on the same database once the GDS was written. Commit 15d8046 carries the
clock gating, the tree sized to its loads and the timing ECO's clock edits of
runs 18 and 19, and writes the gate wrapper ``rlm_clkgate`` as the kit cell's
function (section 2).

The routed layout of run 20 (flow/gds_picture.py on its GDS: Metal2 red, Metal3
green, Metal4 blue, Metal5 yellow) is shown below.

.. image:: run20.png
   :width: 600

1 Result
========

The sign-off ended in::

    SIGNOFF PASS rlm: 29 passed; not applicable: frozen, rebuilt, levels, faults,
    record
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=68796
    die_area_um2=3.0045e+06 core_area_um2=2.9298e+06 cell_area_um2=1.3383e+06
    wire_length_um=3.8628e+06 power_mw=29.475 period_ns=8.695 setup_slack_ns=0.12645
    hold_slack_ns=0.021069 timed_endpoints=66857 exceptions=34 excepted_endpoints=9820
    max_delays_ns=89.971

and the release sign-off in::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release sign-off ran from 15:31 to 16:34 UTC, and its ``record`` check passed 17 of 17
items against runs/signoff.csv as run 20 wrote it (committed).
All 19 own scripts of ``make signoff`` passed. The workload power is
``power_mw=29.475`` against the 50 mW goal and release 1.1's 97.633 mW. The stage
times, in seconds, are given below. A second clean build ran beside this one for
most of the time (section 5), so the times are longer than run 18's::

    synth 171, floorplan 9, macros 18, pins 7, scan 6, grid 6, global 503, stitch 5,
    placed 177, cts 795, route_global 579, routed 1679, eco 587, eco_timing 4029,
    final 14, gds 16, gds_picture 5

2 The rtl check and the gate wrapper
====================================

On runs 18 and 19 the sign-off ``rtl`` check reported 7 outputs and 1,701 registers
of gated banks as different from the RTL. The check reads a kit cell that the RTL
instantiates as a black box: its ``cells.v`` for the RTL declares
``(* blackbox *) module sg13g2_slgcp_1``, so the RTL model had no clock behind the
173 gates, while the netlist's gates are proved as enables. This was listed as a
'tool:' row.

The wrapper ``rtl/rlm_clkgate.sv`` now describes the cell's function, a latch open
while the clock is low that takes ``enable | test_enable``, and an AND of the clock
with the latch's output. Synthesis reads the wrapper's cell view,
``flow/rlm_clkgate_cell.sv``, in its place (``flow/config.mk``), so the netlist still
holds one sg13g2_slgcp_1 per gate (review finding DR-22, specification section
11.5). Before the whole run the change was tried as follows:

- ``signoff run --only rtl`` with the new RTL on run 18's database:
  ``PASS rtl 7 of 7 items passed, 1269 s``, where the same check had failed 2 of 6
  items.
- The synthesized netlist of the new sources differs from run 18's only in source
  attributes (file and line of the wrapper); run 20's ``cts.odb`` through
  ``final.odb`` have the same SHA-1 as those of the build of commit 90b405a in
  section 5.
- ``make lint``, the infrastructure unit bench's lint and checks, every unit bench,
  and ``make rtl-equiv`` on the new synthesized netlist (all 14 kept modules proved)
  passed.
- The sign-off's lock, design, bench, coverage and mutant checks on the new RTL
  passed. The mutant check caught 26 of 30 and 20 of 20. Its new survivor is inside
  the wrapper (the clock of ``u_gate_x2_ready`` stuck at 1), which ``rlm_tb`` cannot
  reach and the Gold generator's unit bench catches (verification plan, section 8).

In run 20 itself the check gave::

    PASS  rtl          7 of 7 items passed, 3082 s
            note: not a full proof: 519 of 30845 compare points rest on 20000
            random cycles (ind_data[24], ind_data[25], ind_data[26] and 516 more)

3 Clock trees after routing
===========================

The clock report inside ``make signoff`` (scripts/clock_report.tcl on
``final.odb``, slow corner, extracted) gave the table below.

========  ========  ======  =====  ==========  ==========  =====
Mode      Domain    Sinks   Gated  Earliest    Insertion   Skew
========  ========  ======  =====  ==========  ==========  =====
func      dsp       8,054   5,530  2.151       2.642       0.491
func      rx        1,429   1,227  1.869       2.217       0.348
func      apb       343     253    1.556       2.010       0.454
shift     dsp       8,054   5,530  2.133       2.625       0.492
shift     rx        1,429   1,227  2.139       2.487       0.348
shift     apb       343     253    2.178       2.632       0.454
shift     all       9,826   --     2.133       2.632       0.499
========  ========  ======  =====  ==========  ==========  =====

These are the figures of run 19's trial 19f, as the ECO's input and scripts are the
same. The timing ECO made 5 copies of tree buffers beside their far sinks and 651
pads on early register groups, over three repair rounds. After its rounds, on its
own extraction, the worst slacks were::

    round 1   setup +0.14 ns   hold -0.00 ns
    round 2   setup +0.13 ns   hold -0.01 ns
    round 3   setup +0.13 ns   hold +0.02 ns

and the sign-off's ``clocks`` check passed 24 of 24 items, with the worst clock-pin
slew at 131.519 ps at the typical corner.

4 Before and after
==================

Release 1.1 (run 16), run 18 and run 20 are compared in the table below. The power
parts come from ``make power-parts`` on each run's power/instances.tsv.

=====================================  ============  ============  ============
Figure                                 Run 16        Run 18        Run 20
=====================================  ============  ============  ============
Workload power (mW)                    97.63         29.32         29.47
Tree leaf buffers, dsp (mW)            37.58         5.13          5.08
Tree upper buffers, dsp (mW)           4.35          1.67          1.67
Tree buffers, rx and apb (mW)          4.69          0.55          0.53
Tree buffers below gates (mW)          0.00          0.34          0.34
Tree pads and dummy loads (mW)         3.58          0.22          0.39
Functional clock gates (mW)            0.00          0.28          0.28
Registers (mW)                         39.78         13.68         13.68
SRAM macros (mW)                       3.47          3.47          3.47
Clock wire repeaters (mW)              --            0.07          0.07
Other cells (mW)                       4.12          3.91          3.95
Registers                              9,828         9,820         9,820
Tree buffers, repeaters and pads       2,994         3,390         4,041
dsp skew, routed (ns)                  0.381         0.639         0.491
rx, apb skew, routed (ns)              0.330, 0.065  0.440, 0.475  0.348, 0.454
Insertion, func, dsp (ns)              2.327         2.634         2.642
Insertion, shift, latest tree (ns)     2.518         2.646         2.632
scan_clk span (ns)                     0.507         0.669         0.499
Worst clock-pin slew, typical (ps)     65.357        194.35        131.519
Setup slack, every mode (ns)           +0.359        +0.145        +0.126
Hold slack, every mode (ns)            +0.022        +0.011        +0.021
Synthesized cells                      83,707        68,796        68,796
Cell area (um2)                        1,499,120     1,333,023     1,338,258
Die area (um2)                         3,197,963     3,004,499     3,004,499
Wire length (um)                       4,180,600     3,858,388     3,862,777
=====================================  ============  ============  ============

The 651 pads and 5 copies of the ECO added 0.15 mW over run 18. What limits the
power next is the registers (13.68 mW), most of it in flops that stay on the free
tree, pipeline registers without an enable among them, and then the dsp tree's leaf
buffers (5.08 mW). The worst setup path is the one of release 1.1, from
``u_combiner/angle_request`` into the CORDIC's first stage (``u_cordic/x[0][12]``,
+0.126 ns at the slow corner in func and capture, +0.359 ns in run 16). It stays
positive, so the copy of ``angle_request`` for each half of that stage was not
made.

5 Build of commit 90b405a
=========================

A clean ``make signoff SIGNOFF_FLAGS="--record -j 8"`` of commit 90b405a, which has
the kit cell in the RTL's wrapper, ran from 12:08:00 to 15:16:24 UTC beside run 20.
Its layout databases are the same as run 20's (``final.odb`` and ``final.v`` have
the same SHA-1; the GDS files differ in their headers). It ended in::

    SIGNOFF OPEN rlm (not signed off): 28 passed; open: rtl; not applicable: frozen,
    rebuilt, levels, faults, record

with the ``rtl`` check failing as in run 18 (7 outputs, 1,701 registers) under its
pending row, the mutant check at 27 of 30, and all 19 own scripts passing. It is the
build on which the figures of run 20 were first read.

6 Not run
=========

The items below were not run, or were seen and left as they are.

- The kit's extra DRC rules and the density rules were not run. The sign-off leaves
  them out at this size, and the block has no fill.
- ``make rtl-equiv-bad`` was not run again on the new synthesized netlist.
- The rtl check's notes say that ``ind_data[24]`` to ``ind_data[30]``, the sign
  extension bits behind ``[[retimed]]``, were always X in the RTL's random cycles and
  were not compared there, and that 519 of 30,845 compare points rest on 20,000
  random cycles, not on a proof. ``make rtl-equiv`` proved u_mapper, which holds
  those bits, on the synthesized netlist.
- The controller simulation's bad case (DR-07) synthesizes a changed RTL, whose gate
  wrapper is now a latch and an AND of generic cells rather than the kit cell. It
  failed as required, with 19 glitches (18 in the build of section 5).
- The Verilator divergence with trace-only modules (verification plan, section 8)
  was not tried again with the new wrapper.
- Mutant survivors: the new one inside the wrapper (caught by the Gold generator's
  unit testbench, not by ``rlm_tb``), the two ``rlm_sram_sp`` mutants and
  ``u_interf.queue[105]``, as listed in the verification plan, section 8.
- The power check takes its activity from a run without cell delays, so glitch
  power is left out of 29.475 mW.
- Hold is +0.021 ns at the fast corner, held by the ECO's repair alone.
- The ECO's clock windows read about 0.09 ns later than the clock report's, and three
  tree nets stay at 0.174 to 0.176 ns of slow-corner slew without a copy (under the
  typical limit at sign-off). The ECO's loop also accepts a printed hold of -0.00 ns.
  None of these was traced further.
