.. ------------------------------------------------------------------
.. run12.rst
.. make signoff from a clean checkout at commit dbe488b, run 12
.. ------------------------------------------------------------------

==============================================================
make signoff from a clean checkout at commit dbe488b, run 12
==============================================================

Run 12 is ``make signoff`` as a whole, from a fresh clone of commit dbe488b with an
empty build folder, by ``make signoff SIGNOFF_FLAGS="--record -j 8"``, with no hand
in between. It started at 14:20 (UTC, 2026-12-21) and ran synthesis, the flow to
GDS, the timing ECO stage, the whole sign-off with rtl, mutants and coverage, every
own script with its bad input, and the hand-off views. The RTL is that of commit
6f16884, as in runs 9 to 11. The flow differs from run 10's (commit 0327d25) only in
the timing ECO stage, which loads placement estimates under each SPEF
(runs/run10.rst, section 7.2).

1 Placement, clock trees and routing
====================================

Every stage up to the ECO gave run 10's figures exactly, as the flow runs at a fixed
thread count (runs/run10.rst, sections 2 and 3): 205 port buffers and 701 SRAM pin
cells at their edges, 568 repair buffers at placement, +0.169 ns setup and
+0.035 ns hold after the tree and its 731 hold buffers, no global-route overflow,
-0.43 ns setup at global route before repair and +0.13 ns after, 127 and 2 diodes,
and 21,834, 6,895, 6,330, 198, 20, 5, 5 and 0 markers on the detailed router's
passes. The stage times were 1,005 s for global routing and 3,193 s for detailed
routing.

2 Timing ECO
============

Extracted before the ECO, the routed layout met setup by +0.41 ns and missed hold by
-0.06 ns. The shift balance swapped eight pads and narrowed the scan_clk span across
the three trees from 0.699 to 0.575 ns, as in run 10. Each repair round loaded
placement estimates and then the SPEF of the round before, so that the resizer had a
model for the nets that it made::

    eco_timing: round 1, 173 cells added or changed, 503 nets to route again
    eco_timing: extracted, after round 1
    worst slack max 0.41
    worst slack min 0.01
    eco_timing: round 2, 13 cells added or changed, 65 nets to route again
    eco_timing: extracted, after round 2
    worst slack max 0.41
    worst slack min 0.02

The first round resized 115 cells and inserted 25 buffers for 153 slew and 5 fanout
violations against the flow's 1 ns limit, and 15 hold buffers for 31 endpoints; it
found no setup violation. Its nets were routed again in five passes (2,061, 164,
159, 1, then no marker), and one antenna round put 4 diodes on 3 nets. The second
round resized 12 cells for 37 slew violations and added one hold buffer, and its 65
nets were routed again to no marker. Run 10's fall to -0.68 ns after the first round
(runs/run10.rst, section 4) did not recur: with a model for its new nets the resizer
took no blind buf_1.

After both rounds one SRAM pin was over its limit on the ECO's own extraction,
u_acc0_ram A_ADDR[5] at 0.63 ns against 0.60 ns. Its cause was read from the ECO
database with that extraction (slow corner, rising and falling slew)::

    u_acc0_ram/gen_256x48.u_macro/A_ADDR[5] ^ 0.13:0.63 v 0.12:0.48
    driver u_combiner/_32535_ sg13g2_o21ai_1 at (1455.8, 166.3)
    u_combiner/_32535_/A2 ^ 0.29:0.85 v 0.23:0.69
        from u_combiner/_32512_ sg13g2_inv_1 at (1265.8, 529.2), 553 um
    u_combiner/_32535_/B1 ^ 0.19:0.53 v 0.16:0.44
        from u_combiner/place31891 sg13g2_buf_2 at (1285.9, 842.9), 847 um
    u_combiner/_32535_/Y ^ 0.09:0.47 v 0.09:0.36

The address gate is one of the cells that the global stage pulls into the pin rows
at the macro edge (commit 0327d25). Two of its inputs then come over 553 and 847 um
of wire without a repeater, at 0.85 and 0.53 ns of slew, which the flow's 1 ns limit
allows; the o21ai_1, which has no larger size in the kit, switches at 0.47 ns, and
its wire to the pin makes 0.63 ns. Pulling the gate moved run 9's long wire from the
gate's output to its inputs.

3 Sign-off
==========

``make signoff`` ran ``signoff run signoff/rlm.toml --record -j 8`` on the final
database, every check included (the kit's extra DRC rules and density left out, as
the command does at this size). It judged the pending list of commit dbe488b, which
still held run 9's rows. The results are given in the table below.

=============  =======  ==============================================================
Check          Result   Failures and notes
=============  =======  ==============================================================
lock, design   pass
size           pass     83,779 synthesized cells
structure      pass     2 unread inputs listed (apb_paddr[1:0])
bench          pass     18 of 18; goals interp_cycles 4,608 (at most 4,608),
                        elem_stall_cycles 0
coverage       pass     94.0 % of lines and 93.8 % of branches by the main bench alone
mutants        pass     28 of 30 and 19 of 20 by the main bench alone; survivors 26,
                        27 and 98, as in run 9
rtl            open     1,786 of 9,704 registers' next states differ (run 9: 1,764),
                        under run 9's pending row; 5,537 s
gatesim        pass     24 of 24
equiv          pass
crossings      pass     16 of 16
placement      pass
macros         pass     23 of 23
grid           pass
routing        pass     no router marker, open or short
antenna        pass
drc            pass     no marker with the kit's main rules
lvs            pass     14 of 14
power          pass     100.7 mW on the workload at the typical corner
ir             pass     VDD 0.061 % (0.728 mV), VSS 0.055 % (0.656 mV)
corners, sdc   pass
constrained    pass
exceptions     pass
parasitics     pass
slack          fail     every setup and hold item met; the two setup rows of run 9
                        left in pending failed as rows under which nothing fails
clocks         fail     every item met (clock-pin slew 68.98 ps at typical against
                        150 ps); run 9's three clock-slew rows failed as above
electrical     open     u_acc0_ram A_ADDR[5] 0.6286 ns against 0.5952 ns at slow in
                        each mode, under run 9's rows for the A_MEN pin
goals          pass     die area 3,213,260 um2 (at most 3,220,000)
levels         n/a      no hardened block inside
record         n/a      15 figures written to runs/signoff.csv
=============  =======  ==============================================================

The run ended with ``SIGNOFF FAIL rlm (not signed off): 25 passed; failed: slack,
clocks; open: rtl, electrical``. Its figures::

    synth_cells=83779 die_area_um2=3.2133e+06 core_area_um2=3.136e+06
    cell_area_um2=1.5068e+06 wire_length_um=4.2238e+06 power_mw=100.7
    setup_slack_ns=0.41009 hold_slack_ns=0.023318

Slack and clocks failed only on pending rows that no longer had a failure under them.
Commit 6d421ac removes those rows and gives the A_ADDR[5] and rtl rows their run 12
figures and causes; with that list the same results leave rtl and electrical open and
nothing failing outside the list. The worst setup path is in the interpolator's
multiplier (u_interp lane 0, pilot_re to prod_ir, +0.410 ns at slow), and the worst
hold is +0.023 ns at the fast corner on an SRAM data input (u_acc1_ram A_DIN[31]).

The table below compares run 12 with runs 6 and 9 class by class.

=============================  ============================  ============================  ============================
Class                          Run 6                         Run 9                         Run 12
=============================  ============================  ============================  ============================
Ports without a buffer         187                           0                             0
SRAM pins over slew or load    38 slew, 36 load              1 slew (A_MEN, 0.623 ns)      1 slew (A_ADDR[5], 0.629 ns)
Hold, worst                    -0.095 ns                     +0.023 ns                     +0.023 ns
Setup, worst                   -0.080 ns                     -0.138 ns                     +0.410 ns
Clock-pin slew at typical      328.6 ps on 2 pins            202.2 ps on 1 pin             68.98 ps, none over
scan_clk skew across trees     0.638 ns                      0.588 ns                      0.591 ns
Unrouted nets after the ECO    42 (run 7)                    0                             0
=============================  ============================  ============================  ============================

5 The project's own scripts
===========================

``make signoff`` ran each script after the sign-off on run 12's final netlist and
database, each with its bad input. The results are given in the table below.

=========================  ========================================================
Script                     Result
=========================  ========================================================
Controller simulation      CLKCTL PASS on final.v: two pulses per window at each
                           domain's period, none in shift, no glitch at hand-over
                           (shortest phase dsp 4.347 ns, rx 8.138 ns); the DR-07
                           controller is refused with 18 glitches
Four-state simulation      SIM-XCHECK PASS on final.v; the unreset flop is refused
Clock report, routed       CLOCK PASS (below); a 1 ns insertion limit and a missing
                           database are refused
Floorplan and utilization  FLOORPLAN PASS, 221 ports buffered at their pins, 8
                           chains; a rotated macro and a port without its buffer
                           are refused
Loop bound                 16 cycles at R = 1, 2 and 4, limit 20; a 12-cycle limit
                           is refused
Supply feed points         the committed table matches the grid (308 VDD, 315 VSS);
                           the table without its first point is refused
ECO extraction check       a net whose wire is taken off is refused
Bench mutant cases         mutants 15 and 100 applied to RTL copies are refused
Scan shift simulation      SIM-SCAN PASS on final.v, 8 chains, 9,843 of 9,843 scan
                           flops (five dsp chains of 1,618 to 1,619, two rx of 707,
                           one apb of 335), 100 to 1,384 bits out of each without
                           error; the cut chain is refused
Hand-off views             14 views written, LEF and six Liberty views checked;
                           four bad inputs refused; 36 arcs compared (below)
=========================  ========================================================

The clock report extracts the routed database and times it at the slow corner::

    Mode     Domain  Clock      Sinks    Root  Earliest Insertion    Skew  Verdict
    func     dsp     dsp_clk     8126   0.568     2.005     2.446   0.441  ok
    func     rx      rx_clk      1430   0.746     1.637     2.131   0.494  ok
    func     apb     apb_clk      345   0.473     1.168     1.378   0.210  ok
    capture  dsp     dsp_clk     8126   0.568     2.005     2.446   0.441  ok
    capture  rx      rx_clk      1430   0.746     1.637     2.131   0.494  ok
    shift    dsp     scan_clk    8126   0.541     1.977     2.418   0.441  ok
    shift    rx      scan_clk    1430   1.146     2.037     2.531   0.494  ok
    shift    apb     scan_clk     345   1.663     2.358     2.568   0.210  ok
    shift    all     scan_clk    9901       -     1.977     2.568   0.591  ok

``make handoff-compare`` timed 36 arcs of the six views against flat sessions on the
sign-off's SPEF and SDC. The views carry no OCV derate, so they read up to 0.258 ns
optimistic against the sign-off and within 0.076 ns of the flat timing without
OCV::

    func     slow   elem_ready     rx_clk    clock_to_output     4.883     5.140   -0.258     4.896   -0.013
    Largest difference: -0.258 ns against the flat timing, -0.076 ns against it without OCV (36 arcs)

``make signoff`` ended at 19:58 (UTC), 5 h 39 min after its start, with every own
script passing and ``signoff: FAIL``, since the sign-off's verdict was not SIGNOFF
PASS.

Every domain is within 0.6 ns of skew and 2.7 ns of insertion, and the scan_clk
skew across the three trees in shift is 0.591 ns, which keeps DR-11 closed (run 9:
0.588 ns).

The module-by-module RTL check (``make rtl-equiv``, verification plan, section 9)
was run beside the flow on run 12's synthesized netlist with the combiner's limit
raised to 18,000 s. It proved u_regs, u_mapper, u_ingest and u_interf and timed out
on u_combiner, so it fails and the combiner has no stand-in proof. ``make
rtl-equiv-bad`` on the same netlist left u_interf's altered ``count[0]`` unproven and
was refused as expected.

6 Trial 13: a buffer at each gate-driven SRAM input
===================================================

Trial 13 ran beside run 12, from a fresh clone of commit dbe488b with one change to
flow/global.tcl and an empty build folder, by ``make flow-gds`` at the flow's thread
count. Ahead of the pin rows, every SRAM input (clock pins aside) whose driver is a
logic gate gets a buf_2 of its own, and the buffer, not the gate, joins the pin rows
at the macro edge::

    insert_buffer -buffer_cell sg13g2_buf_2 \
        -load_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]] \
        -buffer_name sram_pin_buf_$index -net_name sram_pin_net_$index

The first version also set the buffers dont-touch, which stopped the global
placement's repair from buffering the nets in front of them (RSZ-3006), and was
dropped. The results are given in the table below against run 12.

======================================  ============================  ============================
Figure                                  Run 12                        Trial 13
======================================  ============================  ============================
Gate-driven SRAM inputs buffered        0 (33 gates pulled)           209, all 209 kept to the end
Cells in the pin rows                   701                           877
Repair at placement                     626 slew, 120 fanout          548 slew, 121 fanout
Setup after the tree and its repair     +0.169 ns                     +0.325 ns
Global route, setup before and after    -0.43, +0.13 ns               -0.27, +0.14 ns
repair
Global route, hold after repair         -0.07 ns                      -0.15 ns
Extracted after the ECO                 +0.41 ns setup, +0.02 hold    +0.29 ns setup, +0.02 hold
u_acc0_ram A_ADDR[5] after the ECO      0.63 ns                       0.11 ns
Sign-off slack, clocks, electrical      see section 3                 slack and electrical met;
(--only)                                                              clocks: 441.79 ps at typical
                                                                      on u_ingest/cfg_next[22]
======================================  ============================  ============================

The buffers cleared the SRAM pin: ``signoff run --only slack,clocks,electrical`` on
the trial's final database found no pin over its slew or load limit and met setup
(+0.291 ns) and hold (+0.022 ns) in every mode and corner; its failures were run 9's
pending rows with nothing under them. It also found one clock pin at 441.79 ps at
the typical corner (limit 150 ps), on u_ingest/cfg_next[22], which run 12 does not
have. Read on the trial's final database, the register sits on a level-6 net of
the rx tree that also drives three leaf buffers about 450 um to the north::

    flop u_ingest/cfg_next[22] sg13g2_sdfrbpq_1, net clknet_6_58__leaf_clk_rx_root, 5 pins
      clkbuf_leaf_81_clk_rx_root   sg13g2_buf_16  ld  (1127.5, 1357.0)
      clkbuf_leaf_80_clk_rx_root   sg13g2_buf_16  ld  (1116.0, 1398.6)
      clkbuf_leaf_77_clk_rx_root   sg13g2_buf_16  ld  (1034.9, 1364.6)
      clkbuf_6_58__f_clk_rx_root   sg13g2_buf_16  drv (1001.3, 918.5)

The register stands 193 um from the net's buffer at (989.8, 1100.0), so the tree
stage's pad step (``pad_far_registers``), which pads only registers more than
200 um from the buffer of such a mixed net, left it on the net. It is the class of
run 9's stray_count[0] again, moved by the changed placement; a pad for every
register on a net that also drives the next tree level, or a limit on the net's
slew rather than on distance, is the fix to try with the buffers. The trial is
therefore not taken into the flow yet, and the A_ADDR[5] row stays in
signoff/pending.

7 Not run and left open
=======================

- u_acc0_ram A_ADDR[5], 0.6286 ns against 0.5952 ns (section 2); trial 13 clears it
  and brings a clock pin over its limit, a register 193 um from the buffer of a
  mixed tree net, under the pad step's 200 um threshold (section 6).
- The rtl check, as a row whose reason starts with 'tool:' (runs/run10.rst, section
  7.3), with ``make rtl-equiv`` beside it, which leaves u_combiner unproven (section
  5).
- The kit's extra DRC rules and the density rules were not run.
- Trial 13 ran no whole sign-off and no own scripts.
- After the ECO, 46 pins stay over the flow's own slew limit of 1 ns (worst 1.27 ns,
  u_interp/coef_4[10] D, behind u_coef_ram's read register); the sign-off judges
  Liberty's and the SDC's limits, which they meet. They were not repaired.
