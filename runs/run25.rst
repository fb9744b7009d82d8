.. ------------------------------------------------------------------
.. run25.rst
.. Layout of the mended RTL, run 25
.. ------------------------------------------------------------------

================================================================================
Layout of the mended RTL, run 25
================================================================================

Run 25 is the layout of the RTL that mends four defects of release 1.3 and review
item DR-48 (README, RTL freeze). It began as ``make signoff SIGNOFF_FLAGS="--record
-j 8"`` from a clean clone of commit 1f04554 with an empty build folder, started on
2026-12-24 at 21:30 UTC. The timing ECO stopped in its second round at 23:56 UTC.
The same clone was then checked out at commit fbeeaa8, which mends the ECO, and the
same command ran again there at 00:00 UTC. Commit fbeeaa8 changes only
flow/eco_repair.tcl and flow/eco_clock.tcl, which are inputs of the ``eco_timing``
stage alone, so every stage from synthesis to ``eco`` was kept by its input hash and
the flow resumed at ``eco_timing``. The flow reached the GDS at 01:32 UTC, and the
sign-off ended in::

    SIGNOFF FAIL rlm (not signed off): 21 passed; failed: gatesim, equiv, rtl,
    structure, power, ir, clocks, goals; not applicable: frozen, rebuilt, levels,
    faults, record

Of the own scripts of ``make signoff``, the clock report failed (section 5), and the
others that had ended when this record was written passed, with their bad inputs
refused. The hand-off views were written (20 views), but ``make handoff-compare``,
which compares them with the sign-off's timing, had not ended, and its result is not
part of this record.

The layout of run 25 (flow/gds_picture.py, Metal2 red, Metal3 green, Metal4 blue,
Metal5 yellow) and its placement (flow/picture.py on placed.odb, with each spare
group as a red square) are shown below.

.. image:: run25.png
   :width: 600

.. image:: run25_placed.png
   :width: 600

1 Stages
========

The stage times, in seconds, were the following::

    synth 88, floorplan 4, macros 9, pins 3, scan 3, grid 4, global 301, stitch 5,
    placed 111, cts 666, route_global 485, routed 1489, eco 688,
    eco_timing 5490 (second attempt), final 18, gds 22

Synthesis gave 68,738 cells in the sign-off's count with 9,829 flops (run 23: 68,796
and 9,820). After the
tree the worst slacks were setup +0.070 ns and hold +0.042 ns, and after global
routing's repair setup +0.06 ns and hold -0.18 ns, with no overflow. Detailed routing
ended with 0 router violations. The eco stage's router report named no net, and its
new open check (DR-51) found no partly annotated driver::

    eco: 0 nets named by the router's markers
    eco: 0 router violations after antenna round 1
    eco: 0 nets with an open:

``make rtl-equiv`` on run 25's synthesized netlist, against the RTL of commit
1f04554, proved all 14 kept modules (u_combiner in 278 s, u_regs in 15 s).

2 First attempt of the timing ECO
=================================

The ECO's extraction before repair gave setup +0.560 ns and hold -0.228 ns. Round 1
made 6 buffer copies, moved 4 tree buffers to their sinks, put 3 pads ahead of the rx
tree's mux and 56 slew buffers on nets over a slew limit, and changed 299 cells. Its
detailed routing then left 18 router violations, all on one net, and 37 after its
antenna round::

    violation type: Short
        srcs: net:coef_rdata\[9\] net:VSS
        bbox = (944.5400, 1028.8550) - (944.7400, 1041.1000) on Layer Metal4
    eco: 18 router violations after eco_timing_drc_1
    eco_timing: 37 router violations after antenna round 1

The hold repair had put a delay cell (u_interp/hold31517) on coef_rdata[9] at
(933, 1111), 200 um from the net's guides, and the resized place27281 also lay off
them. The round took the net's old guides over from before the repair, and took a pin
off and put it back, so that the global router's incremental mode would route it
again. The router kept the net's old guides, and the detailed router reached the new
pin across the supply straps. Nothing in the loop counted the markers, so round 1 went
on to its extraction (hold -0.134 ns).

Round 2 then stopped before routing::

    eco_clock: u_clkmux_apb/u_cell gives back clkpad_494, ...
    eco_clock: u_clkctl_rx/u_mux/u_cell gives back clkpad_497, ...
    eco_clock: u_clkmux_apb/u_cell gives back clkpad_490, ...
    Error: eco_round.tcl, 28 eco: 1 nets have no global route: clkpad_494_net

The pads of the early register groups were named from the first free index, so the
first new one took the name of clkpad_494, given back a moment before in the same
session, and its net took the name clkpad_494_net, whose old guides the round had
saved. The round therefore took the new net for an old one and routed it only by a
pin taken off and put back, which gave it no guide.

Commit fbeeaa8 mends all three:

- A net whose pins are not all reached by its saved guides is routed anew under a new
  name, as new nets already were (143 of round 1's 610 nets, 18 of round 2's 5,037).
- The nets named by a round's router markers are routed anew once, and a round that
  still leaves a marker stops the stage.
- Pads given back leave their names unused: new pads are numbered past every pad of
  the database.

A trial of the new procedures on the database of round 1 found coef_rdata[9] off its
guides and named by the markers, and gave 497 as the last pad index in use.

3 Timing ECO
============

The second attempt began from the same extraction, to the last digit, and its rounds
gave the following slacks on the ECO's own extraction::

    before repair   setup +0.56035 ns   hold -0.22829 ns
    round 1         setup +0.56330 ns   hold -0.22989 ns   0 router violations
    round 2         setup +0.45792 ns   hold -0.04012 ns   0 router violations
    round 3         setup +0.45792 ns   hold +0.02033 ns   0 router violations

Round 1's hold repair (189 endpoints, 11 hold buffers) worked on placement estimates
for the 610 nets it changed and for the clock nets that its edits changed, and the
worst hold path was still -0.23 ns once they were routed and extracted. Round 2 gave
back clkpad_494 and clkpad_490 ahead of the apb tree's mux and clkpad_497 ahead of
the rx tree's, and then added 2,550 pads for 1,269 early register groups and 168 for
146 groups of the scan_clk span (run 23: 139 and 654). On the extraction the dsp
tree's registers spread from 1.997 to 2.939 ns with the ECO's late derate, against
2.144 to 2.523 ns without it in run 23's clock report, and the pads brought every
domain's window to 0.51 ns or less. Round 3 added 3 hold buffers and ended the loop.

4 Sign-off
==========

The checks that passed include slack (setup +0.458 ns, hold +0.020 ns in every mode
and corner), drc (the kit's main rules), lvs (14 of 14), antenna, routing, crossings,
bench (18 of 18, 42 s) and mutants. The ones that failed report the following::

    structure  unread inputs apb_pwdata[25], apb_pwdata[27], apb_pwdata[28];
               undriven hold31522.A, hold31523.A, hold31524.A
    equiv      9 of 9831 registers' next states differ from the synthesised
               netlist: u_regs.request_wdata[25], [27], [28], u_regs.staged[11] ...
    gatesim    12 of 24 items passed; every run on the final netlist fails with
               BENCH FAIL APB read of 0x01c: 0x1b0a0f64 ..., expected 0x010a0f64
    rtl        7 of 103 outputs (ind_data[24] ...) and 1030 of 9816 registers
               differ from the RTL, beginning with u_regs.request_wdata[25]
    power, ir  the workload fails on the final netlist, so no power was measured
    clocks     slew at the typical corner 340.23 ps (at most 150),
               u_regs/request_wdata[25]$_DFF_P_/CLK; 5 of 9829 pins over
    goals      no power_mw figure

The equiv check against the synthesized netlist finds only the 9 registers behind the
three ports. Whether all of the rtl check's 1,030 follow from them was not shown.

Three causes lie behind these misses, and none of them is in the RTL.

- Commit fbeeaa8 routes a net with a pin off its guides anew as a copy named
  NAME_eco. Round 3 routed the port nets apb_pwdata[25], [27] and [28] so, since
  their new hold buffers (hold31522 to hold31524) stood off the old guides. A port
  whose net has another name than the port is written to the final netlist without a
  connection, so the three inputs are unread, the hold buffers undriven and the
  request words' bits 25, 27 and 28 undefined. Every failure of structure, equiv and
  gatesim and the error of power and ir follow from it (CFG reads 0x1b where 0x01 was
  written). The database itself holds the right connections: renamed to the port's
  name, the net is written as ``.A(apb_pwdata[25])`` (trial on final.odb). Commit
  0593256 gives every net so routed its name back after routing.
- The dsp tree is late, 2.831 ns at the slow corner against the plan's 2.7 ns (own
  clock report, section 5). Its latest registers, at u_acc1_ram and u_coef_ram near
  (600, 900), hang on clkbuf_2_1_0_clk_dsp_root_regs at (582, 900), but through
  clkbuf_4_4_0 at (395, 1281) and clkbuf_5_9__f at (506, 1251) and back down to
  clkbuf_leaf2_12 at (672, 888): a detour of about 750 um, which the tree builder made
  when it put that leaf group into a distant branch. The wire into clkbuf_4_4_0 alone
  has 0.618 ns of slew and 0.290 ns of delay. The ECO's pads then bring the early
  register groups up to within 0.51 ns of this latest register, which is why many
  pads also lie past 2.7 ns. The ECO mends neither.
- Five clock pins on clknet_3_3__leaf_u_regs/request_clk read 340.2 ps of slew at
  the typical corner against 150 ps. Round 1 moved its leaf buffer,
  clkbuf_3_3__f_u_regs/request_clk, to its sinks at (1046.5, 952.1), but the final
  database has it at (1113.6, 948.8), and its sinks spread from y = 866 um
  (request_wdata) to y = 1070 um (request_table and request_index, new in this RTL).
  Why the buffer is back near its old place has not been traced.

5 Own scripts
=============

The controller and four-state simulations and the scan shift ran on the final
netlist and passed (SIM-XCHECK PASS, CLKCTL PASS, SIM-SCAN PASS), as did the
floorplan check, the loop bound (16 against 20), the supply feed points (308 VSS feed
points match the grid), the ECO's extraction check and the bench's mutant cases. The
four-state run does not read the three configuration bits, so it did not see the open
ports.

The clock report, at the slow corner on the nominal extraction (ns):

=======  ====  ========  =========  =====
Mode     Tree  Earliest  Insertion  Skew
=======  ====  ========  =========  =====
func     dsp   2.395     2.831      0.436
func     rx    2.060     2.400      0.340
func     apb   1.846     2.260      0.414
shift    dsp   2.364     2.800      0.436
shift    rx    2.386     2.726      0.340
shift    apb   2.411     2.825      0.414
shift    all   2.364     2.825      0.461
=======  ====  ========  =========  =====

The insertion limit is 2.7 ns and the skew limit 0.6 ns, so the six rows past 2.7 ns
fail. Run 23's latest register was at 2.599 ns.

6 Before and after
==================

Release 1.3 (run 23) and run 25 are compared in the table below. Run 25's ECO
figures are on the ECO's own extraction with its derate, and its clock figures come
from the own clock report.

======================================  ================  ================
Figure                                  Run 23            Run 25
======================================  ================  ================
Synthesized cells                       68,796            68,738
Flops                                   9,820             9,829
After the tree, setup / hold (ns)       --                +0.070 / +0.042
ECO before repair, setup (ns)           +0.112            +0.560
ECO before repair, hold (ns)            -0.064            -0.228
ECO rounds                              3                 3
ECO's last round, setup (ns)            +0.138            +0.458
ECO's last round, hold (ns)             +0.021            +0.020
Pads of round 2, windows                139               2,550
Pads of round 2, span                   654               168
Cell area (um2)                         1,373,450         1,400,971
Wire length (um)                        3,882,431         3,907,119
dsp insertion, func (ns)                2.523             2.831
Insertion, shift, latest tree (ns)      2.599             2.825
dsp skew, func (ns)                     0.379             0.436
scan_clk span (ns)                      0.485             0.461
======================================  ================  ================

7 Not run
=========

- The release sign-off and the hand-off views, since the sign-off failed.
- The kit's extra DRC rules and the density rules (no fill in the block).
- The eco stage's own marker list (flow/eco.tcl) splits each marker's sources as a
  Tcl list, which drops the backslashes of a bus bit's name, so that such a net is not
  routed again there (DR-53). Run 25's detailed routing left no marker, so the stage
  had none to read, and the stage is not changed.
- No trial of a tree without the detour has been made.
