.. ------------------------------------------------------------------
.. run6.rst
.. Balanced trees, new grid and second sign-off, run 6
.. ------------------------------------------------------------------

=====================================================
Balanced trees, new grid and second sign-off, run 6
=====================================================

Run 6 is the first run of the frozen RTL (commit 8961d39) with every fix that run 4's
sign-off called for. It was built by ``make flow-gds`` from the synthesized netlist of
run 5, which has the same RTL and flow settings.

1 Changes from run 4
====================

The changes are given in the table below with the finding that called for each.

=====================================================  ==========================================
Change                                                 Finding
=====================================================  ==========================================
CORDIC bit length by halving (RTL)                     -0.784 ns at global route, run 4
SRAM clock pins hung on the register trees             SRAMs clocked 1.4 ns early, run 4
Port and root wires repeated, early registers padded   insertion 3.2 to 3.4 ns, run 4
scan_clk inputs of the muxes padded to one insertion   shift skew 2.2 ns across trees, run 4
rx_clk controller against the middle row               shift insertion 3.07 ns on run 4's placement
Rows cut at the macro halos, narrow rows dropped       Metal1 rails across the SRAMs (LVS, DRC)
No core Metal5 straps, rails joined to TopMetal1       58 mV static drop, run 4
Repair at global route with slew and load margins      setup, hold and SRAM pin limits, run 4
Slew repair after hold repair                          SRAM inputs behind delay cells, run 5
Antenna repair after detailed routing                  9 nets over the ratio, run 4
=====================================================  ==========================================

2 Clock trees
=============

After the tree and its repair, with placement parasitics, setup is met with
+0.101 ns on dsp_clk and hold with +0.015 ns. The clock report on cts.odb
(``make clock-report``, placement parasitics) gave::

    Mode     Domain  Clock      Sinks    Root  Earliest Insertion    Skew  Verdict
    func     dsp     dsp_clk     8126   0.609     2.034     2.526   0.492  ok
    func     rx      rx_clk      1430   0.951     1.818     2.322   0.504  ok
    func     apb     apb_clk      345   0.522     1.063     1.327   0.264  ok
    shift    all     scan_clk    9901       -     2.026     2.592   0.566  ok
    CLOCK PASS

3 Routing
=========

Global routing found setup at -0.38 ns and hold at -0.23 ns with its own
parasitics. Repair inserted 74 buffers for slew and load, 15 for setup and 59 for
hold, and left +0.01 ns and -0.05 ns.

Detailed routing took 41.6 minutes (stage time, 30.8 minutes of routing proper on
eight threads), with 21,213, 6,680, 6,273, 164 and then no violations after the
fifth pass. The ECO stage found no router marker; its antenna repair took the nets
over the ratio from 10 to 1 and then to none in two rounds.

4 Sign-off
==========

``signoff run signoff/rlm.toml --record`` was run on run 6 with every check but
``rtl``, ``mutants`` and ``coverage``, which judge the RTL and testbench that run 4's
sign-off had already judged (``rtl`` took 115 minutes there). The results are given
in the table below.

=============  =======  ==============================================================
Check          Result   Failures and cause
=============  =======  ==============================================================
lock, design   pass
size           pass     83,747 synthesized cells
structure      pass
bench          pass     18 of 18
gatesim        pass     24 of 24
equiv          pass
crossings      pass     16 of 16
placement      pass
macros         pass
grid           pass
routing        pass     no router marker, open or short
antenna        pass
drc            pass     no marker with the kit's main rules (extra rules left out)
lvs            pass     14 of 14
power          pass     96.6 mW on the workload
ir             pass     VDD 0.070 % (0.84 mV), VSS 0.056 % (0.67 mV), the second in
                        a run of power and ir alone after the feed table was renewed
corners, sdc   pass
constrained    pass
exceptions     pass
parasitics     pass
slack          fail     setup -0.080 ns at slow in func and capture, 4 endpoints in
                        the interpolator's multiplier; hold -0.086 to -0.095 ns in
                        every mode, 1 to 19 endpoints, acc0_wdata into u_acc0_ram's
                        A_DIN and other SRAM inputs
clocks         fail     slew 328.6 ps at the typical corner on 2 of 9,895 clock pins,
                        behind a register-group pad of the tree
electrical     fail     38 pins over their slew limit and 36 over their load limit at
                        the slow corner, mostly u_coef_ram's A_DIN and A_DOUT on long
                        routed nets; 187 ports reach logic with no buffer between
goals          open     bench_interp_cycles 4,608 (pending, LANES = 1)
record         N/A      15 figures written to runs/signoff.csv
=============  =======  ==============================================================

The run ended with ``SIGNOFF FAIL rlm (not signed off): 21 passed; failed: ir,
slack, clocks, electrical; open: goals``, ir failing only because the VSS drop could
not be judged. Its figures::

    synth_cells=83747 die_area_um2=3.2133e+06 core_area_um2=3.136e+06
    cell_area_um2=1.4809e+06 wire_length_um=4.1999e+06 power_mw=96.632
    setup_slack_ns=-0.080377 hold_slack_ns=-0.094766

The grid change removed the drop and the routing changes removed every DRC and LVS
fault of run 4, as the table below shows.

===========================  ===============  ===============
Item                         Run 4            Run 6
===========================  ===============  ===============
DRC markers (main rules)     101,323          0
LVS faults at macro edges    164,845          0
Static drop, VDD / VSS       4.87 / 4.64 %    0.070 / 0.056 %
Antenna violations           9 nets           0
Setup, slow                  -0.041 ns        -0.080 ns
Hold, worst                  -0.185 ns        -0.095 ns
Shift port skew              1.37 ns          within limits
===========================  ===============  ===============

The new grid cut one VSS TopMetal1 pin near the keep-out differently, so the
committed feed point (1770.74, 150.0) lay on no wire and the VSS drop could not be
judged. The table was written again from run 6's final database by
``scripts/power_sources.tcl`` (315 VSS points), and ``signoff run --only power,ir``
then gave 0.056 % on VSS and passed.

5 The project's own scripts
===========================

The scripts were run on run 6's final netlist and database, each with its bad input,
as ``make signoff`` runs them. The results are given in the table below.

=========================  =======================================================
Script                     Result
=========================  =======================================================
Controller simulation      CLKCTL PASS on final.v; the DR-07 controller is refused
Four-state simulation      SIM-XCHECK PASS on final.v; the unreset flop is refused
Clock report, routed       fails on the shift row only (see below); a 1 ns
                           insertion limit and a missing database are refused
Floorplan and utilization  FLOORPLAN PASS; the rotated macro is refused
Loop bound                 16 cycles, limit 20; a 12-cycle limit is refused
Scan shift simulation      SIM-SCAN PASS on final.v, 8 chains, 9,843 of 9,843 scan
                           flops, 101 bits through each; the cut chain is refused
Supply feed points         the committed table differed by the one VSS point above,
                           and was renewed
=========================  =======================================================

The clock report extracts the routed database (IHP_rcx_patterns.rules) and times it
at the slow corner::

    Mode     Domain  Clock      Sinks    Root  Earliest Insertion    Skew  Verdict
    func     dsp     dsp_clk     8126   0.574     1.860     2.405   0.545  ok
    func     rx      rx_clk      1430   0.761     1.627     2.089   0.462  ok
    func     apb     apb_clk      345   0.427     0.964     1.232   0.268  ok
    shift    dsp     scan_clk    8126   0.646     1.931     2.476   0.545  ok
    shift    rx      scan_clk    1430   0.972     1.838     2.300   0.462  ok
    shift    apb     scan_clk     345   1.620     2.158     2.426   0.268  ok
    shift    all     scan_clk    9901       -     1.838     2.476   0.638  FAIL

Every domain meets both limits in every mode, with at most 2.476 ns of insertion.
Across the three trees in shift, the rx tree's earliest sink comes 0.638 ns before
the dsp tree's latest, 38 ps over the limit: the pads on the scan_clk inputs of the
muxes were sized with placement parasitics, and routed wires made the rx tree faster.

6 Left open
===========

Every miss above stands in signoff/pending with its figure. The timing, slew and
load misses are small and local, and are for a timing ECO on the routed database
with the sign-off's extracted parasitics. A first script for it,
flow/eco_timing.tcl, was started on a copy of run 6 and is not yet part of the flow.
The flow inserts no port buffers yet. The kit's extra DRC rules and the density rules
were not run.

7 Timing ECO trial, run 7
=========================

flow/eco_timing.tcl was tried on a copy of run 6's final database with the slow and
fast SPEF files of run 6's sign-off (the commands of ``make flow-eco-timing``, four
threads). Read that way, the database gave the sign-off's own worst slacks (-0.08 ns
setup, -0.09 ns hold). Repair inserted 11 buffers for slew and load, 31 hold buffers
and resized 8 cells, and the 269 nets of the changed cells were routed again with no
router marker.

The first attempt stopped in setup repair with RSZ-0074 (the resizer read the global
router's unfinished routes), because the incremental global route had been started
before the edits. With the global router started after them, it gave no guides to
the new nets. A sign-off run on the result (without rtl, mutants and coverage)
found::

    PASS  slack        57 of 57 items passed
    FAIL  parasitics   42 of 97828 loaded nets have no or partial parasitics
                       (unrouted or open?): net32915, net32916, ...
    FAIL  antenna      acc0_wdata[35] on Metal4 (ratio 239.19, at most 200.00)
    FAIL  electrical   27 pins over their slew limit, 28 over their load limit

The slack pass does not stand, since 42 new nets carry no wire. Run 7 is not used;
run 6 stays the best routed database. The ECO needs the changed nets registered with
the global router (its incremental mode started before the edits, with the resizer
reading the extracted parasitics rather than the router's routes) and the antenna
rounds of flow/eco.tcl after it, and the SRAM pins on long nets need buffers that the
resizer does not insert on its own.
