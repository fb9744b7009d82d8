.. ------------------------------------------------------------------
.. run16.rst
.. Whole sign-off from a clean checkout, runs 15 and 16
.. ------------------------------------------------------------------

=====================================================
Whole sign-off from a clean checkout, runs 15 and 16
=====================================================

Runs 15 and 16 are ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean
clone with an empty build folder, of the flow changes recorded in runs/run14.rst:
the SRAM input buffers, the tree stage without mixed nets, the timing ECO's slew
buffers and rounds in sessions of their own, the diode-loaded nets held out of
repair_design, and the synthesis that keeps the RTL's register names. The RTL is
that of commit 6f16884.

1 Run 15, commit e3cf54c
========================

Run 15 ran on one machine in 2 h 12 min to GDS and about 57 min of sign-off, and
``make signoff`` ended with ``signoff: FAIL``. The machine was lost before the
sign-off's report was read, so which item the summary failed on was not known from
that run. Its flow figures, read from its logs before the loss, equal run 16's in
the lines that follow: 209 SRAM inputs buffered; 33 mixed tree nets moved, then 0;
224, 12 and 1 early-register pads; 666 hold buffers and +0.063 ns, +0.023 ns after
the tree; at global route setup -0.37 ns to -0.14 ns and hold -0.15 ns to -0.09 ns
by repair, with 117 and 10 diodes; extracted before the ECO setup +0.37 ns, hold
-0.08 ns and a shift span of 0.582 ns; 112 and 2 slew buffers, 9 and 12 nets held
out of repair_design, 475 and 30 nets routed again, and 0 pins over a slew limit
after round 2. Other lines of run 15's logs were not compared.

2 Run 16, commit 79493d7
========================

Commit 79493d7 differs from e3cf54c only in runs/run14.rst. Run 16 ran on a machine
of the same kind from 09:12:56 to 10:43:43 UTC on 2026-12-22 (1 h 31 min, of which
1 h 2 min to GDS). The stage times, in seconds, are given below::

    synth 76, floorplan 3, macros 5, pins 2, scan 2, grid 3, global 179, stitch 3,
    placed 137, cts 225, route_global 229, routed 769, eco 304, eco_timing 1793,
    final 11, gds 11, gds_picture 4

This machine was about twice as fast as run 15's in every stage; the flow's
figures were the same.

- Global: 209 gate-driven SRAM inputs buffered.
- Tree: 33 mixed tree nets with 34 sinks moved behind pads, then 0 (``cts: 0 mixed
  tree nets``); 224, 12 and 1 pads for early register groups; 666 hold buffers.
  After the tree and its repair, setup +0.063 ns and hold +0.023 ns at dsp_clk.
- Detailed routing: no marker after its passes; the ECO stage's antenna round ended
  with 0 router violations and 0 antenna violations.
- Timing ECO, extracted before repair: setup +0.37 ns, hold -0.08 ns. The shift
  span across the trees was 0.582 ns, and 0.490 ns with new pads ahead of the rx
  tree's scan_clk input. Round 1: 112 slew buffers, 9 nets over the fanout limit
  only with their antenna diodes held out of repair_design, 208 cells added or
  changed, 475 nets routed again; after it setup +0.36 ns, hold +0.01 ns, 6 pins
  over their slew limit. Round 2 (a session of its own): 2 slew buffers, 12 nets
  held out, 11 cells added or changed, 30 nets routed again; after it setup
  +0.36 ns, hold +0.02 ns and 0 pins over a slew limit, which ends the loop.

3 Sign-off
==========

The sign-off run ended::

    SIGNOFF PASS rlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=83707
    die_area_um2=3.198e+06 core_area_um2=3.1209e+06 cell_area_um2=1.4991e+06
    wire_length_um=4.1806e+06 power_mw=97.633 period_ns=8.695 setup_slack_ns=0.35947
    hold_slack_ns=0.02171 timed_endpoints=66369 exceptions=34 excepted_endpoints=10248
    max_delays_ns=89.971

``record`` is not applicable because the run was made with ``--record``, which wrote
its 15 figures to runs/signoff.csv (committed). Every one of the 19 own scripts
passed, among them the views' comparison (``COMPARE PASS: 36 arcs of 6 views
compared``, largest difference -0.260 ns against the flat timing, -0.074 ns without
OCV). The ``rtl`` check passed with the ``[[retimed]]`` entries of signoff/rlm.toml;
its notes say that 2,213 of 30,706 compare points rest on 20,000 random cycles and
not on a proof, and that the outputs were compared with scan_se = 0 and test_mode = 0
only.

``make signoff`` nevertheless printed ``signoff: FAIL``. Its summary compared the
whole verdict line with the string ``SIGNOFF PASS``, and the line goes on with
``rlm: 29 passed; ...``. No earlier run had reached SIGNOFF PASS, so the fault had
not shown. The same fault was the most likely cause of run 15's FAIL, but that was
not confirmed, since run 15's report was lost. Commit fb36b52 moves the summary into
scripts/signoff_summary.sh, which reads the verdict's first two words, fails on a
missing file or an unreadable results line, and is seen to fail on five bad cases
(``make signoff-summary-bad``, in CI). Run on run 16's results folder it prints
``signoff: PASS``. Commit fb36b52 changes no input of the flow or of the sign-off
run; a whole ``make signoff`` of that commit was started and stopped after a few
minutes for lack of session time, and has not been run.

4 Before and after
==================

==========================  ===================  ===================  ===================
Figure                      Run 12               Run 14, round 1      Run 16
==========================  ===================  ===================  ===================
u_acc0_ram A_ADDR[5] slew   0.6286 ns (limit     below the worst      below the worst
(slow corner)               0.5952 ns)           SRAM input           SRAM input
Worst SRAM input slew       0.6286 ns at         0.4671 ns at         0.4889 ns at
(slow corner)               A_ADDR[5]            u_acc0_ram A_DIN[19] u_acc0_ram A_DIN[6]
Pins over a slew limit of   1                    0                    0
the sign-off
Pins over the flow's 1 ns   46                   5 (1.01 ns)          0
Clock-pin slew, typical     68.98 ps             71.71 ps             65.357 ps
Mixed tree nets (clock      2 dsp, 1 rx          0                    0
report)
Setup, slow corner          +0.410 ns            +0.279 ns            +0.359 ns
Hold, fast corner           +0.023 ns            -0.0039 ns           +0.0217 ns
Skew dsp, rx, apb           0.441, 0.494, 0.210  0.479, 0.407, 0.075  0.381, 0.330, 0.065
Insertion dsp, rx, apb      2.446, 2.131, 1.378  2.504, 2.175, 1.215  2.327, 2.103, 1.194
scan_clk span across the    0.591 ns             0.478 ns             0.507 ns
trees (limit 0.6 ns)
IR drop VDD, VSS            0.061, 0.055 %       0.055, 0.054 %       0.0545, 0.0528 %
Power, workload             100.7 mW             97.5 mW              97.63 mW
DRC, LVS                    0 markers, 14 of 14  0 markers, 14 of 14  3 of 3, 14 of 14
Sign-off verdict            SIGNOFF FAIL         not a whole run      SIGNOFF PASS
Own scripts                 19 of 19             18 of 18             19 of 19
==========================  ===================  ===================  ===================

Skew, insertion and span are the own clock report's figures on the final database
(late arrival, slow corner, extracted); slew, IR drop and power are the sign-off's.
The slew of A_ADDR[5] alone was not printed by the sign-off, which gives the worst
pin of each corner; it lies at or below the worst SRAM input.

5 Release sign-off
==================

``signoff run signoff/rlm.toml --release -j 6`` was run on run 16's database in the
clone of run 16, whose runs/signoff.csv the run had just recorded, and ended::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as section 3; ``record`` passed with 17 of 17 items. It is
recorded in runs/release.rst.

6 Not run and left open
=======================

- A whole ``make signoff`` of commit fb36b52 or later: section 3.
- The kit's extra DRC rules and density were not run (``decks.extra_rules`` is
  false; the block has no fill, which goes in at chip level).
- The two register-interface synchronizers with stages far apart (runs/run14.rst,
  section 8) are as they were: the crossings check passes, and the flow does not
  keep the stages together.
