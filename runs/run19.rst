.. ------------------------------------------------------------------
.. run19.rst
.. Trials of the timing ECO's clock edits on run 18's routed database
.. ------------------------------------------------------------------

==================================================================
Trials of the timing ECO's clock edits, run 19
==================================================================

Run 19 is a series of trials of the timing ECO stage (flow/eco_timing.tcl with
flow/eco_clock.tcl) on run 18's database before that stage (``eco.odb`` of a clean
build of commit bc66fc0), each from a copy of the working tree with its own build
folder, run as ``openroad -no_init -threads 12 -exit flow/eco_timing.tcl``. The
stages before the ECO do not depend on the changes tried: a clean build of commit
df6dd09, started on 2026-12-23 at 07:09 UTC, gave ``cts.odb`` and
``route_global.odb`` with the same SHA-1 as run 18's, so run 18's ``eco.odb`` is
the input that a clean build of these commits reaches. That build and three others
(commits 6b336a3, 7e755f2 and e3abd76) were stopped before their timing ECO, as
each trial below found a fault in the ECO that they carried.

The layout of trial 19f after the final stage (flow/gds_picture.py on its GDS:
Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow) is shown below.

.. image:: run19.png
   :width: 600

Windows are the earliest and latest late arrival at the register and SRAM clock
pins of each tree in shift mode (both scan inputs held at 1), at the slow corner,
from the ECO's own extraction (flow/extract.tcl), which is also the one that the
clock report uses. Slews are at the slow corner.

1 Starting point
================

On run 18's ``eco.odb``, extracted, the trees stood as given below.

========  ==============  =====
Tree      Window (ns)     Skew
========  ==============  =====
dsp       2.068 to 2.765  0.698
rx        1.904 to 2.366  0.462
apb       2.227 to 2.729  0.503
========  ==============  =====

The latest dsp sinks are the flops of ``u_combiner/sp_wdata``, behind the gate
``u_gate_sp_wdata``, whose clock pin is 776 um from its buffer
``clkbuf_leaf_1_clk_dsp_root`` and sees 0.415 ns of slew. The bank's flops stand on
both sides of the SRAM stack of u_acc1_ram and u_est0_ram (y 870 and 1,268 um), and
its two leaf nets run across it, with up to 0.248 ns of slew at the far flops.

2 Trials
========

The trials and their results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Change
     - Result
   * - 19a
     - Copies of each tree buffer whose sinks see more than 0.17 ns, beside the far
       sinks on the buffer's input net (5 copies), then pads to a 0.45 ns window on
       placement estimates of the changed nets (64 pads), all before the first
       repair round.
     - Stopped in the first round's detailed routing: 109 violations after 44
       passes, Metal4 and Metal5 shorts. The nets that had lost sinks to a copy kept
       their old wires, which still reached the moved pins.
   * - 19b
     - 19a, and those nets routed again with the round's cells.
     - Stopped after 6 passes in a debug copy: 60 violations, Metal4 shorts with the
       SRAMs' supply pins on the input nets of the copies. The global router, in its
       incremental mode, had routed them with their pins from before the edits, so
       a copy's input pin beyond the SRAM stack had no guide.
   * - 19c
     - 19b, and every net that the clock edits change gets a new global route under
       a new name (commit 6b336a3).
     - Routed clean in 6 passes. After the first round, hold was -0.88 ns at
       ``u_combiner/sp_wdata[25]``: the copy of ``clkbuf_2_3__f`` hung on the
       output of the buf_1 pad ``clkpad_522``, which then drove 0.231 pF across the
       SRAM stack with 1.457 ns of slew.
   * - 19d
     - 19c, and a copy's input net driven by a tree buffer at least as strong as the
       copied one (commit 7e755f2); pads also against the latest sink of all three
       trees once the shift balance is done (commit e3abd76).
     - Routed clean. Before routing, on estimates, the windows were dsp 2.116 to
       2.614, rx 2.130 to 2.572 and apb 2.208 to 2.638 ns. Extracted after the first
       round they were dsp 2.100 to 2.731, rx 2.195 to 2.630 and apb 2.230 to
       2.882 ns, hold -0.04 ns and setup +0.15 ns. A pad put in front of the copy
       ``clkcopy_3`` on the estimate of its unrouted input net took 0.25 ns, and the
       buf_4 at the apb root, ``clkbuf_0_clk_apb_root``, took 0.375 ns once it
       drove the wire to the copy ``clkcopy_4`` as well.
   * - 19e
     - Copies before the first round, with each copy's feeder sized to its new
       load (a star of wire from its output) within the inner slew target;
       pads in the second round on the first round's extraction, per domain and
       then against the latest sink of all three trees (commit 12f9699).
     - Routed clean in both rounds. Extracted after the first round the windows were
       dsp 2.041 to 2.734, rx 2.118 to 2.580 and apb 2.229 to 2.715 ns. The second
       round added 607 pads per domain and 44 for the span, and its extraction gave
       dsp 2.210 to 2.734, rx 2.212 to 2.567 and apb 2.229 to 2.715 ns, setup
       +0.13 ns and hold -0.01 ns. The ECO then stopped, since no pin was over its
       slew limit.
   * - 19f
     - 19e, and the rounds go on while a slack is negative (working tree after
       commit 12f9699): the third round was run alone on trial 19e's database
       (``ECO_ROUND=3 openroad ... flow/eco_round.tcl``).
     - Routed clean (0 router violations). Extracted after the third round: setup
       +0.13 ns, hold +0.02 ns, no pin over its slew limit. The clock report gave the
       same figures as on trial 19e (section 3).

3 Clock report on trials 19e and 19f
====================================

``scripts/clock_report.tcl`` on trial 19e's database after its second round, with
``CLOCK_DB`` naming it, gave ``CLOCK PASS``, as shown below, and gave the same
figures and ``CLOCK PASS`` on trial 19f's database after the third round.

========  ======  ========  ==========  =====
Mode      Domain  Earliest  Insertion   Skew
========  ======  ========  ==========  =====
func      dsp     2.151     2.642       0.491
func      rx      1.869     2.217       0.348
func      apb     1.556     2.010       0.454
shift     dsp     2.133     2.625       0.492
shift     rx      2.139     2.487       0.348
shift     apb     2.178     2.632       0.454
shift     all     2.133     2.632       0.499
========  ======  ========  ==========  =====

No tree net is mixed. The latest dsp sink is ``u_combiner/sp_wdata[17]``, behind
the copy ``clkcopy_3``, and the earliest ``u_interf/average[49]``. Against run 18
(dsp skew 0.639 ns, span 0.669 ns) both now meet 0.6 ns.

The worst register clock-pin slew on the ECO's extraction after the second round is
0.181 ns at the slow corner (``u_regs/u_dsp_agent/btbl_addr[7]``). The gate clock
pin of ``u_gate_sp_wdata`` is at 0.209 ns, against 0.415 ns before the copies.

4 Sign-off clocks check on trial 19f
====================================

Trial 19f's database was taken through the final stage and GDS (flow/final.tcl and
flow/gds.sh, from a clone of commit 1bd4558 with its own build folder), and
``signoff run signoff/rlm.toml --only clocks`` ran on it (765 s). All 24 items of
the clocks check passed: the worst clock-pin slew at the typical corner is
131.52 ps at ``u_combiner/sp_wdata[27]``, with none of 9,820 pins over 150 ps
(run 18: 194.35 ps, 9 pins over), and every port skew is within its limit (dsp
0.093 ns, rx 0.167 ns, apb 0.224 ns at the slow corner). The only failed item was
the pending row ``rlm:clocks``, under which nothing failed, so the row was removed.

5 Not run
=========

- No whole ``make signoff`` has run with these ECO changes. The four clean builds
  named above were stopped before their timing ECO.
- Of the sign-off, only the clocks check ran on a trial database. Power (with the
  651 pads and 5 copies that the ECO added), timing, DRC, LVS, antennas and every
  other check after these changes were not run.
- The hand-off views were not made from the trials.


6 Sign-off rtl check with signoff 1.6d
======================================

``signoff run signoff/rlm.toml --only rtl`` with signoff 1.6d on run 18's database
(commit bc66fc0) ended in ``FAIL rtl 4 of 6 items passed`` after 678 s: 7 of 103
outputs (``ind_data[24]`` to ``ind_data[30]``) and 1,701 of 9,749 registers' next
states reported as different, 466 registers undecided. Its ``cells.v`` declares
``sg13g2_slgcp_1`` as a blackbox for the RTL, as with the earlier version, and
registers such as ``u_interf.finished[0]`` are listed as having no partner on both
sides. The 'tool:' row ``rlm:rtl`` in signoff/pending stays.
