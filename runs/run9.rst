.. ------------------------------------------------------------------
.. run9.rst
.. Packed CORDIC angle, whole sign-off of the new layout, run 9
.. ------------------------------------------------------------------

========================================================
Packed CORDIC angle, whole sign-off of the layout, run 9
========================================================

Run 9 is the first layout of the RTL of commit 6f16884, which makes the CORDIC's
angle pipeline a packed array (runs/run8.rst, section 6). It was built by ``make
flow-gds`` from a new synthesis with the flow of run 8, the timing ECO stage as
committed in 9f272b5 included, into build/run9 (FLOW_OUT), and then signed off as a
whole.

1 Placement and clock trees
===========================

The global stage placed 205 port buffers at their pins and fixed 668 SRAM pin
registers in rows at the five macro edges, as in run 8. Placed timing was +0.04 ns
setup with ideal clocks; detailed placement's repair inserted 553 buffers for 579
slew and 131 fanout violations against the 1 ns limit.

Four macro clock pins moved to the leaf of an earlier writing register (u_bler_ram
and u_est0_ram A_CLK by 0.08 and 0.13 ns, u_ivar_ram A_CLK and u_xbuf_ram B_CLK by
about 0.015 ns). After repair the tree met setup by +0.180 ns and hold by +0.034 ns
with placement parasitics. The shift windows at placement were::

    clock_tree: shift round 3 u_clkctl_dsp/u_mux/u_cell  2.196 to 2.606
    clock_tree: shift round 3 u_clkctl_rx/u_mux/u_cell   2.279 to 2.583
    clock_tree: shift round 3 u_clkmux_apb/u_cell        2.378 to 2.487

2 Routing
=========

Global routing found no overflow and setup at -0.28 ns with its own parasitics;
repair (108 buffers for slew and load, 3 for setup, 22 for hold) left +0.02 ns setup
and -0.09 ns hold. Antenna repair inserted 104 diodes. Detailed routing took 34.4
minutes of routing proper (stage 41.8 minutes, beside a CI trial) with 21,519, 6,852,
6,248, 225 and 37 markers on the first passes and none at the end.

3 Timing ECO
============

Extracted, before the ECO, the routed layout met setup by +0.01 ns and missed hold
by -0.03 ns. The scan_clk windows of the three trees in shift spanned 0.593 ns::

    eco_timing: shift u_clkctl_dsp/u_mux/u_cell  1.940 to 2.402, scan_clk input 0.331
    eco_timing: shift u_clkctl_rx/u_mux/u_cell   2.042 to 2.452, scan_clk input 0.953
    eco_timing: shift u_clkmux_apb/u_cell        2.363 to 2.534, scan_clk input 1.487
    eco_timing: shift span across the trees 0.593 ns
    eco_timing: u_clkmux_apb/u_cell clkpad_108 to sg13g2_buf_8, span 0.586 ns
    eco_timing: u_clkmux_apb/u_cell clkpad_109 to sg13g2_buf_1, span 0.579 ns

The repair resized 104 cells and inserted 25 buffers for 142 slew and 4 fanout
violations against the 1 ns limit, and 13 hold buffers; it found no setup violation.
The 412 nets of the 144 new or changed cells were routed again in four passes
(1,909, 198, 157, then no marker), and one antenna round cleared 2 nets. The
extraction check found every loaded net with parasitics and no driver partly
annotated.

Extracted after the ECO, hold was met by +0.02 ns, but setup had fallen to -0.14 ns
(TNS -0.39 ns). The worst path runs through a buffer that the ECO's fanout repair
added::

    4  0.031  0.211  0.456  2.527 ^ u_combiner/current_subframe[0]$_DFFE_PN0P_/Q
    1  0.004  0.043  0.223  2.751 ^ place33856/X (sg13g2_buf_4)
    6  0.195  1.225  0.947  3.697 ^ fanout37341/X (sg13g2_buf_1)
    ...
                                  -0.138   slack (VIOLATED)

The resizer had no parasitics for the nets that it made (EST-0027, wire load models
in their place), so it chose a buf_1 for a net that was routed at 195 fF, and its
setup check before rerouting saw no violation. The stage needs a second repair on
the extraction that it ends with, so that the new nets are judged on their routed
wires; that has not been run.

4 Sign-off
==========

``signoff run signoff/rlm.toml --record -j 10`` was run on run 9's final database,
every check included (the kit's extra DRC rules left out, as [decks] sets). The
results are given in the table below.

=============  =======  ==============================================================
Check          Result   Failures and notes
=============  =======  ==============================================================
lock, design   pass
size           pass
structure      pass     2 unread inputs listed (apb_paddr[1:0])
bench          pass     18 of 18
coverage       pass     94.0 % of lines and 93.8 % of branches by the main bench alone
mutants        pass     28 of 30 and 19 of 20 by the main bench alone; survivors 26,
                        27 and 98 are not observable at the ports (verification plan,
                        section 8)
rtl            fail     1,764 of 9,704 registers unmatched or differing (1 differs,
                        1,763 unmatched), among them u_interf.context_s and
                        u_combiner.acc0_wdata, far from the CORDIC; cause not found
gatesim        pass     24 of 24
equiv          pass
crossings      pass     16 of 16
placement      pass
macros         pass     23 of 23
grid           pass
routing        pass     no router marker, open or short
antenna        pass
drc            pass     no marker with the kit's main rules (extra rules and density
                        not run)
lvs            pass     14 of 14
power          pass     98.2 mW on the workload
ir             pass     VDD 0.05 % (0.63 mV), VSS 0.04 % (0.53 mV)
corners, sdc   pass
constrained    pass
exceptions     pass
parasitics     pass
slack          fail     setup -0.13756 ns at slow in func and capture, 4 dsp_clk
                        endpoints; hold met in every mode and corner
clocks         fail     202.24 ps at the typical corner on 1 of 9,895 clock pins
electrical     fail     1 pin over its slew limit at slow (u_est0_ram A_MEN 0.6228 ns
                        against 0.5952 ns); port buffers pass
goals          open     not judged when this record was written
=============  =======  ==============================================================

The run ended with ``SIGNOFF FAIL rlm (not signed off): 25 passed; failed: rtl,
slack, clocks, electrical``. Its figures::

    synth_cells=83779 die_area_um2=3.2133e+06 core_area_um2=3.136e+06
    cell_area_um2=1.4999e+06 wire_length_um=4.2152e+06 power_mw=98.208
    setup_slack_ns=-0.13756 hold_slack_ns=0.022584

The packed angle array did not mend the rtl check: on run 9 it leaves 1,764 registers
unmatched or differing (110 on run 6's netlist), most of them outside the CORDIC, and a
trial of the check on run 9's floorplan netlist gave the same count. The cause of the
wider mismatch was not found in this session.

The three classes that fail are each a single small cause, and each is listed in
signoff/pending: the ECO's own fanout buffer on the setup path (section 3), the
u_est0_ram enable gate that is not pulled to the macro edge with the pin registers,
and one register that the tree builder left on a level-6 net of the rx tree, 470 um
from its buffer.

The table below compares run 9 with run 6 class by class.

=============================  ================================  ================================
Class                          Run 6                             Run 9
=============================  ================================  ================================
Ports without a buffer         187                               0 (221 buffered at their pins)
SRAM pins over slew or load    38 slew, 36 load                  1 slew (A_MEN), 0 load
Hold, worst                    -0.095 ns, up to 19 endpoints     met
Setup, worst                   -0.080 ns, 4 endpoints            -0.138 ns, 4 endpoints
Clock-pin slew at typical      328.6 ps on 2 pins                202.2 ps on 1 pin
scan_clk skew across trees     0.638 ns                          0.588 ns
Unrouted nets after the ECO    42 (run 7)                        0
=============================  ================================  ================================

5 The project's own scripts
===========================

The scripts were run on run 9's final netlist and database, each with its bad input,
by the commands of ``make signoff`` with FLOW_OUT set to build/run9/rlm. The results
are given in the table below.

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
Floorplan and utilization  FLOORPLAN PASS, 221 ports buffered at their pins; a
                           rotated macro and a port without its buffer are refused
Loop bound                 16 cycles, limit 20; a 12-cycle limit is refused
Scan shift simulation      SIM-SCAN PASS on final.v, 8 chains, 9,843 of 9,843 scan
                           flops (five dsp chains of 1,618 to 1,619, two rx of 707,
                           one apb of 335); the cut chain is refused
Supply feed points         the committed table matches the grid (308 VDD, 315 VSS);
                           the table without its first point is refused
ECO extraction check       a net whose wire is taken off is refused
Bench mutant cases         mutants 15 and 100 applied to RTL copies are refused
Hand-off views             14 views written, LEF and six Liberty views checked;
                           four bad inputs refused
=========================  ========================================================

The clock report extracts the routed database and times it at the slow corner::

    Mode     Domain  Clock      Sinks    Root  Earliest Insertion    Skew  Verdict
    func     dsp     dsp_clk     8126   0.560     1.916     2.354   0.438  ok
    func     rx      rx_clk      1430   0.817     1.683     2.070   0.387  ok
    func     apb     apb_clk      345   0.467     1.128     1.290   0.162  ok
    capture  dsp     dsp_clk     8126   0.560     1.916     2.354   0.438  ok
    capture  rx      rx_clk      1430   0.817     1.683     2.070   0.387  ok
    shift    dsp     scan_clk    8126   0.537     1.892     2.331   0.439  ok
    shift    rx      scan_clk    1430   1.134     2.000     2.387   0.387  ok
    shift    apb     scan_clk     345   1.657     2.318     2.480   0.162  ok
    shift    all     scan_clk    9901       -     1.892     2.480   0.588  ok

The shift skew across the three trees is 0.588 ns against 0.6 ns, which closes DR-11
with 12 ps to spare.

``make handoff-compare`` timed 36 arcs of the six views against flat sessions on the
sign-off's SPEF and SDC, which first reproduced the sign-off's worst slacks. The views
carry no OCV derate, since write_timing_model drops it, so they read up to 0.224 ns
optimistic against the sign-off and within 0.076 ns of the flat timing without OCV::

    capture  slow   elem_ready     rx_clk    clock_to_output     4.129     4.350   -0.221     4.143   -0.014
    capture  slow   ind_ready      dsp_clk   setup               1.290     1.514   -0.224     1.270   +0.020
    Largest difference: -0.224 ns against the flat timing, -0.076 ns against it without OCV (36 arcs)

6 Not run and left open
=======================

``make signoff`` was not run as a whole from a clean checkout; the flow of run 9 was
built by ``make flow-gds`` into build/run9 and the sign-off and scripts were started
by hand on it. A second repair round in the timing ECO, the enable gates of the SRAM
wrappers among the pulled pin cells, and moving registers off upper tree levels are
the fixes for the three open classes; none has been run. The kit's extra DRC rules and
the density rules were not run.
