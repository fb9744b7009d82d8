.. ------------------------------------------------------------------
.. run22.rst
.. Whole run with synchronizer stages on one clock net, run 22
.. ------------------------------------------------------------------

================================================================================
Whole run with synchronizer stages on one clock net, run 22
================================================================================

Run 22 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of
commit dbf1678 with an empty build folder, started on 2026-12-24 at 01:01:55 UTC and
ended at 02:37:59 UTC (1 h 36 min, beside a second build of the same flow). Commit
dbf1678 adds to release 1.3's candidate (run 21) the synchronizer stages on one clock
net, pads that take no sink past its tree's latest, and a timing ECO that stops on a
last round with a miss (specification, section 11.4). The RTL, the constraints and
the synthesized netlist are those of release 1.2.

Run 22 removed both of run 21's misses, but the sign-off ended in ``SIGNOFF FAIL rlm
(not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen,
rebuilt, levels, faults, record``, and one own script failed. It is not a release.
Its three misses are mended by commit eeba112 (section 5). The lock check was not
applicable because the clone's folder had no lock beside it; the other runs of the
project are made where it has.

1 Stages
========

The stage times, in seconds::

    synth 47, floorplan 2, macros 4, pins 2, scan 2, grid 3, global 172, stitch 2,
    placed 63, cts 348, route_global 199, routed 721, eco 328, eco_timing 1876,
    final 8, gds 9

The placement is that of run 21: 113 spare groups, every row point within 167.4 um
of each kind (limit 175 um), synchronizer stages 19.14 um apart at most, floorplan
check passed. The tree stage found 42 synchronizer bits, 27 with both stages on one
clock net and 15 that it joined (7 of them by trading a register with a full net),
and the ECO found all 42 together. The tree stage's worst clock-pin slew was
0.348 ns at the slow corner, at the gate u_regs/u_rx_agent/u_gate_value.

2 Timing ECO
============

The ECO's slacks on its own extraction, printed at full precision::

    before repair   setup +0.09496 ns   hold -0.07710 ns
    round 1         setup +0.12258 ns   hold -0.06700 ns   2 pins over a slew limit
    round 2         setup +0.20418 ns   hold +0.00168 ns   none

The loop ended after round 2 on a hold slack that was not negative. The worst hold
endpoint, in the sign-off too, is u_regs/request_wdata[15]/SCD from
u_regs/apb_pready at +0.0017 ns (fast corner, every mode): the register's clock came
through a leaf buffer 325 um from it (section 3), and the round's own pads moved the
clocks after its repair. The hold miss of run 21 at u_regs/u_rx_ack_sync is gone.

The shift balance found the three trees 0.842 ns apart and put three pads ahead of
the rx tree's mux (0.609 ns across the trees). Round 2 added 94 pads for the
domains' windows and 1,657 for the scan_clk span: the apb tree, which kept the tree stage's four
pads on its scan_clk input, was the latest tree, and the dsp tree's groups were
padded up to it. Of the 60 slew buffers, none sat on a dont-touch net.

3 Sign-off
==========

Every check but two passed (``signoff run --record -j 8``): design, size, structure,
bench, equiv, placement, crossings, antenna, parasitics, electrical, corners, grid,
coverage, constrained, sdc, exceptions, power, routing, macros, gatesim, lvs, drc,
ir, mutants, rtl and goals. The two that failed:

- ``slack`` passed 57 of its 58 items; the 58th reads ``nothing fails under the
  pending row rlm:slack: remove the row``. The row of run 21's hold miss was still in
  signoff/pending.
- ``clocks`` failed the clock-pin slew at the typical corner in each mode: 8 of 9,820
  register clock pins over 150 ps, u_combiner/power_sum[10], [13], [14] and [15] at
  207.3 ps and u_regs/request_wdata[1], [10], [22] and [23] at 179.4 ps. The ECO had
  left their leaf nets as they were (``one group``, ``input net full``): the tree
  builder had put the leaf buffers of u_combiner/power_clk and u_regs/request_clk in a
  column at x 1114 to 1129 um, up to 325 um from their registers.

The recorded figures (runs/signoff.csv of the clone) against release 1.2's:

======================  =============  =============
Figure                  Run 20         Run 22
======================  =============  =============
setup_slack_ns          0.126446       0.20418
hold_slack_ns           0.021069       0.001679
power_mw                29.475         30.2062
cell_area_um2           1.33826e+06    1.38031e+06
core_area_um2           2.92978e+06    3.01718e+06
die_area_um2            3.0045e+06     3.093e+06
wire_length_um          3.86278e+06    3.88884e+06
timed_endpoints         66857          66876
excepted_endpoints      9820           9858
======================  =============  =============

4 Own scripts
=============

Of the 20 own scripts of ``make signoff``, 19 passed. ``power-sources`` failed: the
feed points in signoff/rlm.toml were those of release 1.2's die, and the die with the
spare groups is 28.3 um wider and 22.7 um taller (one more column of TopMetal1 pins on
the right, 308 VSS feed points). The sign-off's ir check passed on the old list.

The clock report passed, at the slow corner on the nominal extraction (ns):

=======  ====  ========  =========  =====
Mode     Tree  Earliest  Insertion  Skew
=======  ====  ========  =========  =====
func     dsp   2.185     2.672      0.487
func     rx    1.889     2.339      0.450
func     apb   1.653     2.136      0.483
shift    dsp   2.160     2.648      0.488
shift    rx    2.183     2.633      0.450
shift    apb   2.187     2.670      0.483
shift    all   2.160     2.670      0.510
=======  ====  ========  =========  =====

The scan trace found 9,768 scan flops, all on the chains, and 226 held spares.
``make handoff-compare`` compared 4,684 figures of the 12 views: largest optimism
0.000 ns, largest pessimism +0.023 ns (shift slow apb_prdata[2] from scan_clk,
late clock-to-output). The comparison of commit eeba112, which also fails on
pessimism beyond the derates' share, gave on run 22's figures: no arc beyond it, the
largest excess -0.004 ns (func fast dsp_clk, early tree path). ``make
spare-allowance`` of commit eeba112 on run 22's timing table: 108 of 20,735 setup
endpoints below the 1.0 ns allowance (u_combiner 24, u_interp 65, u_mapper 18,
u_xbuf 1), the worst at +0.204 ns.

Which clock figure the sign-off follows
---------------------------------------

The ECO's windows read later than the clock report, and the clock report later than
the sign-off. At the latest apb register in shift, u_regs/cfg[85], on run 22's final
database at the slow corner:

- the ECO, on its own extraction (capacitance times 1.12) with the SDC's 5 % late
  derate: 2.761 ns;
- the clock report, on the nominal extraction: 2.670 ns;
- the sign-off's clock items (the ``sink`` figure of its timing table), on its own
  scaled SPEF, with the mean of the early and late arrivals: 2.628 ns.

2.761 / 1.05 = 2.630: the ECO and the sign-off differ by the late derate, which the
sign-off's clock figures average out. The sign-off's skew and insertion follow the
derate-free arrival; the clock report, which judges the 2.7 ns insertion limit, reads
0.04 ns later than the sign-off here, and the ECO 0.09 ns later than the report.

5 What commit eeba112 changes
=============================

- A tree buffer whose sinks stand in one group away from it, or whose input net has
  no room for a copy, moves to the centre of its sinks, and its feeder is sized for
  the longer wire. A trial of this ECO on a database of the same flow (same figures
  as run 22 up to the ECO) moved 4 buffers and left no net over the slew target.
- In that trial the apb tree's latest register came out at 2.824 ns on the ECO's
  extraction after round 1 (2.761 ns in run 22), after a reroute of the apb root
  net, which would be about 2.73 ns in the clock report's terms. Its scan_clk input
  carried the tree stage's four buf_1 pads (0.485 ns), while the dsp tree, 0.19 ns
  earlier, had none. The latest tree now gives back pads ahead of its mux while it is
  0.02 ns later than the others; on the trial's round 1 that gave back one pad and
  took the apb tree's latest register to 2.726 ns.
- The ECO's loop ends before its last round only with at least 0.01 ns of hold.
- The feed points of signoff/rlm.toml are those of the grid of the larger die, and
  signoff/pending is empty.

6 Not run
=========

- The release sign-off, since the sign-off failed.
- The derated views were compared with the comparison of commit dbf1678, which does
  not bound pessimism; the bound was applied to run 22's figures afterwards.
