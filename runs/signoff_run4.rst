.. ------------------------------------------------------------------
.. signoff_run4.rst
.. First routed layout and whole sign-off run, run 4
.. ------------------------------------------------------------------

=======================================
First routed layout and sign-off, run 4
=======================================

Run 4 was taken from the global route of cts_route.rst through detailed routing, the
ECO stage, the final database and GDS, and then through the whole sign-off run in
every mode. Its RTL is that of commit 5a0a685, before the CORDIC change of commit
8961d39; the sign-off run read the RTL, testbench and configuration of commit
6fed8c1, and the two RTL versions are proved equal where they differ (the
normalization's shift, by a SAT miter).

1 Detailed routing
==================

Detailed routing (flow/routed.tcl, eight threads) took 51.5 minutes. The first
passes looked stuck, but the router's later passes, which rip up whole regions,
converged::

    iteration     0       1      2     3    4    5 to 63
    violations    22,820  6,628  6,069  208  16   2 or 1

The one marker left was a short on Metal5 between a VDD strap and the net
``u_ingest/net35621``. The ECO stage (flow/eco.tcl) took the nets named in the
router's report, destroyed their wires and routed them again, which left no marker.

2 GDS and abstract
==================

Two faults of the finishing scripts showed on this first use. flow/gds.sh gave the
platform's layer map by a path relative to the build folder, which KLayout could not
open; it now passes the full path. The kit's SRAM GDS files hold twelve bit-cell
edge, corner and tap cells empty, which the merge counts as errors; they are now
allowed by name. The first LEF abstract, written with ``-bloat_factor 0``, was
174 MB with every shape of the block; the tool's bloated form instead blocks every
layer, TopMetal2 and the keep-out included, over the whole die. flow/final.tcl now
writes obstructions on Metal1 to TopMetal1 that leave out the keep-out, and none on
TopMetal2 (46 kB).

3 Sign-off
==========

``signoff run`` with all checks, every mode (func, shift, capture) and the slow,
typical and fast corners, gave the results in the table below.

=============  =======  ==============================================================
Check          Result   Failures and cause
=============  =======  ==============================================================
lock, design   pass
size           pass
structure      pass     apb_paddr[1:0] are listed as unread (word-aligned registers)
bench          pass     18 of 18
gatesim        pass     24 of 24, synthesized and final netlists
coverage       pass     93.0 % of lines and of branches, main bench alone
mutants        pass     27 of 30 and 18 of 20, main bench alone
equiv          pass
crossings      pass     16 of 16
placement      pass
macros         pass
grid           pass
routing        pass     no router marker, open or short
antenna        fail     9 nets over the ratio of 200 (up to 253), all made long by
                        detailed routing after the repair at global route
electrical     fail     SRAM pins: A_DIN slew up to 2.37 ns (limit 0.595) behind hold
                        delay cells, A_DOUT load up to 296 fF (limit 64)
slack          fail     setup -0.041 ns in func and capture (interpolator multiplier,
                        4 endpoints); hold in shift -0.185 ns at slow, -0.081 ns at
                        fast (17 to 19 endpoints, scan_clk between the rx and dsp
                        trees into synchronizer first stages and held words)
clocks         fail     12 controller flops clocked straight from their port; shift
                        port skew 1.37 ns (limit 1.2) on the APB registers
corners, sdc   pass
constrained    pass
exceptions     pass
parasitics     pass
power          pass     95.6 mW on the workload
ir             fail     VDD 4.87 % (58.5 mV), VSS 4.64 % (limit 3 %)
lvs            fail     Metal1 rails across every SRAM, touching its own Metal1
drc            fail     M1.b 78,253 and M1.e 23,070 markers, all along the same rails
                        over the SRAMs (main and extra rules, done 127 minutes in)
rtl            pass     7 of 7, 115 minutes
goals          fail     bench_interp_cycles 4,608 (pending, LANES = 1)
record         fail     runs/signoff.csv had no row yet
=============  =======  ==============================================================

The run ended with ``SIGNOFF FAIL run4 (not signed off): 21 passed; failed:
antenna, ir, drc, lvs, slack, clocks, electrical, goals, record``. Its figures::

    synth_cells=83858 die_area_um2=3.2133e+06 core_area_um2=3.136e+06
    cell_area_um2=1.4781e+06 wire_length_um=4.1768e+06 power_mw=95.584
    setup_slack_ns=-0.040874 hold_slack_ns=-0.1851

4 Causes and fixes
==================

LVS found that the rows, and with them the grid's Metal1 rails, ran across the
SRAMs: the floorplan blocked placement in the macros' halos but did not cut the
rows. flow/macros.tcl now cuts the rows at the halos and drops rows narrower than
60 um, whose rails no TopMetal1 strap of each net is sure to cross (pdngen stopped
with PDN-0179 until then).

The drop was highest along rails that lay under a core Metal5 strap of their own
net. pdngen joined such a rail to the strap with one via stack near the middle of
the core (0.7 mA through one stack), and gave it no stack to TopMetal1, so the
rail's own length made up to 58 mV. The core Metal5 straps were dropped, so that
every rail has a via stack to each TopMetal1 strap of its net; the SRAMs keep their
Metal5 grid.

The ECO stage now repairs antennas on the routed wires (repair_antennas, then
detailed routing of the changed nets, up to four rounds), with the filler taken out
meanwhile. On a copy of run 4 the first round took the 9 nets to 1.

Global-route repair (setup, hold, slew and capacitance, with margins for the
extraction's 12 %), a second slew repair after hold repair, the balanced trees with
the controllers' flops behind the port repeaters, and the moved rx controller are
in the flow of runs 5 and 6 (runs.rst).
