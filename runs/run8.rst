.. ------------------------------------------------------------------
.. run8.rst
.. Port buffers, pin registers and the timing ECO stage, run 8
.. ------------------------------------------------------------------

=============================================================
Port buffers, pin registers and the timing ECO stage, run 8
=============================================================

Run 8 takes run 6's synthesized netlist (RTL of commit 8961d39) through the flow
with a fix for each class that run 6's sign-off failed on. It was built by ``make
flow-gds`` up to the ECO stage, then stopped: the sign-off ``rtl`` check failed on
that RTL (section 6), and the RTL change that followed needed a new synthesis (run
9). Run 8 served as the first real trial of the timing ECO stage.

1 Changes from run 6
====================

Each change is given in the table below with the finding that called for it.

==================================================  ==================================================
Change                                              Finding of run 6
==================================================  ==================================================
A buffer at every signal port, placed at its pin    187 ports meet logic with no buffer (electrical)
(buffer_ports in the global stage; scan ports at
stitching)
Registers wired straight to an SRAM pin fixed in    38 slew and 36 load misses on SRAM pins; the
rows outside the halo at the pin edge before        coefficient RAM's read registers beside the
global placement, then legalized                    macro, 220 um of wire around its corner
Repair slew limit of 1 ns from detailed placement   3.6 ns slew in ingest, a 1.5 ns flop output on the
on (Liberty allows 2.5 ns); slew and load margins   interpolator's critical path (setup -0.080 ns)
of 20 % at placement
SRAM clock pins moved to the leaf net of their      u_acc0_ram clocked 0.09 ns after its write-data
earliest writing register within 200 um             registers; hold -0.095 ns on SRAM inputs
Register-group pads that drive registers are        329 ps clock slew at typical behind a buf_2 pad
buf_8
Register window trimmed to 0.35 ns (was 0.45)       0.638 ns scan_clk skew across the trees
Timing ECO stage after the antenna ECO, on its own  run 7 left 42 new nets without routes
extraction (section 5)
==================================================  ==================================================

Clock, reset and scan ports: the four clock ports get a buf_16 repeater at the pin
in the tree stage (the first repeater of each port wire stands at the driver), the
reset ports and ``scan_se`` get the buf_4 of the other inputs, and every ``scan_si``
and ``scan_so`` meets its chain through a buf_4 placed at its pin when the chains are
stitched.

2 Placement
===========

The floorplan check passed on the placed database with 221 ports buffered at their
pins (205 from buffer_ports, 16 scan ports) and refused both of its bad cases, a
rotated macro and a port without its buffer. The global stage fixed 668 pin
registers in rows at the five macro edges::

    global: 109 pin registers in 4 rows at y 140.1
    global: 201 pin registers in 8 rows at y 935.0
    global:  54 pin registers in 8 rows at y 1194.7
    global: 176 pin registers in 8 rows at y 1267.3
    global: 128 pin registers in 7 rows at y 158.3

Placed timing was +0.12 ns setup with ideal clocks. Detailed placement's repair
found 575 slew and 113 fanout violations against the 1 ns limit and inserted 515
buffers (stage time 290 s, against 120 s in run 6).

3 Clock trees
=============

The first tree moved u_acc1_ram's A_CLK onto a leaf 800 um away, where the
combiner's shared address register sat; the run was stopped and the candidate leaves
limited to 200 um from the pin. With that, seven macro clock pins moved to an earlier
leaf, by 0.015 to 0.24 ns. After repair the tree met setup by +0.167 ns and hold by
+0.030 ns with placement parasitics. The shift windows at placement were dsp 2.211 to
2.621 ns, rx 2.260 to 2.635 ns and apb 2.303 to 2.535 ns.

4 Routing
=========

Global routing found no overflow and setup at -0.62 ns with its own parasitics;
repair left -0.03 ns setup and, after the incremental route, -0.36 ns hold (the
endpoint was not read; extraction after detailed routing gave -0.06 ns). Antenna
repair inserted 111 diodes. Detailed routing took 34.7 minutes of routing proper
(stage 43.2 minutes) with 22,619, 6,673, 5,998, 169 and 10 markers on the first passes
and none at the end. The antenna ECO found 10 nets over the ratio and cleared them
in one round.

5 Timing ECO
============

Extracted, before the ECO, the routed layout met setup by +0.40 ns (run 6: -0.080
ns) and missed hold by -0.06 ns. Against the flow's 1 ns limit 335 pins had slow
edges, two of them SRAM inputs (u_est0_ram A_MEN 0.74 ns and u_acc0_ram A_DIN[28]
0.65 ns, against 0.595 ns); run 6 had 38 SRAM pins over their Liberty limit.

The ECO repaired 27 hold endpoints with 23 buffers and 160 slew pins with 25 buffers
and 112 resized cells, and routed the 468 nets of the 161 new or changed cells again.
Three ways of routing them were tried, the first two on a copy of run 6:

=====================================================  ===========================================
Guides of the rerouted nets                            Router markers, pass by pass
=====================================================  ===========================================
Session global route, new guides on every net          6,124, 922, 786, 39, then 18 to 61 for 39
                                                       passes (stopped)
Box of the pins on Metal1 to Metal5, no global route   37,551 after the first pass (stopped)
Session global route, old guides handed back to every  2,021, 217, 169, 1, 0
net not rerouted (the stage as committed)
=====================================================  ===========================================

The antenna round that followed cleared 3 nets. The stage then stopped on its own
annotation check: 672 drivers without parasitics, all of them cells and ports that
drive nothing (clock tree dummy loads, apb_paddr[1:0]). The check was changed to
count only nets with a driver and a load, in the extraction session
(``make extract-bad`` shows it refusing a net whose wire was taken off). Because the
check deletes the database that fails it, run 8 has no ECO database.

The shift balance of this trial aligned the middles of the three windows to the
latest one and so moved the rx tree 0.19 ns later, which widened the span across the
trees from 0.553 ns to 0.656 ns. It now takes a swap only where the span narrows;
on run 8 it would have taken none, since the rx and apb windows lay inside the dsp
window.

6 The rtl check on the RTL of commit 8961d39
============================================

A sign-off run of ``lock, design, rtl, bench, mutants, coverage, goals`` on that RTL
(run 6's final netlist) failed its ``rtl`` check::

    FAIL  rtl   5 of 6 items passed, 2161 s
      fail registers: 110 of 9744 registers' next states differ from the RTL:
      u_combiner.u_cordic.angle[1][1], u_combiner.u_cordic.angle[1][2], ...

The check pairs netlist and RTL registers by name. Synthesis turns the CORDIC's
unpacked ``angle`` array into a memory, and since commit 8961d39 changed the order of
its read ports, the memory pass widens it by two, so that netlist register
``angle[1][1]`` holds the RTL's ``angle[2][1]``. Before that commit it was widened by
eight and no netlist name matched an RTL name. The array was made packed (commit
6f16884), which is never turned into a memory; a miter of the old and new RTL
proved them equal and refused a copy with one arctangent constant changed. Run 9 is
synthesized from that RTL. The rest of that sign-off run passed: bench 18 of 18,
coverage 93.0 % of lines and branches, mutants 27 of 30 and 18 of 20.
