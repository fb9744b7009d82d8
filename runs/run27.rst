.. ------------------------------------------------------------------
.. run27.rst
.. First layout of the DR-49 RTL, stopped after the tree, run 27
.. ------------------------------------------------------------------

================================================================================
First layout of the DR-49 RTL, run 27
================================================================================

Run 27 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of
commit af865db with an empty build folder, started on 2026-12-25 at 09:59 UTC. The
commit adds the busy levels of the register agents and ingest (review item DR-49,
specification, section 10) to the RTL of release 1.4, with release 1.4's flow. It
was stopped by hand at 10:55 UTC in detailed routing, because its tree stage had
left the dsp tree's latest sink at 3.150 ns against the 2.7 ns insertion limit.

1 Stages
========

Synthesis gave the same registers of the merged pairs as release 1.4 (btbl_wdata[0]
to [14] and ctbl_wdata[15] to [31]), so the ``[[retimed]]`` list of release 1.4
holds. The nine new flops (three busy levels and their synchronizers) moved the
placement, and the tree stage found 69 tree wires across an SRAM row where run 26
found 29. The stage times, in seconds, were the following::

    synth 113, floorplan 5, macros 8, pins 4, scan 6, grid 4, global 250, stitch 4,
    placed 104, cts 1363, route_global 561

2 Tree stage
============

The gate step moved four late dsp gates up their branch, and the latest sink then
came out 0.29 ns later than the latest gated sink before the step::

    clock_tree: gate round 1 u_clkctl_dsp/u_mux/u_cell  latest ungated 2.634 ns,
        latest gated 2.864 ns, 4 late gates, 4 moved up their branch
    clock_tree: u_clkctl_dsp/u_mux/u_cell  latest sink from 3.150 to 3.150 ns,
        0 buffers one size up
    clock_tree: round 1, 5323 pads for 1589 early register groups, 0 groups held
        to the latest sink

A probe of the tree stage on run 27's placement, stopped after the latest-sink step,
traced the latest sinks to u_combiner/u_gate_correlation (132 flops). The step had
moved its clock pin from a leaf of the gate tree to clkbuf_3_0_0_clk_dsp_root,
about 800 um away, whose output arrives at 1.44 ns. The estimate of the step counts
the new net's arrival and 0.15 ns for the pad but not the wire to the gate. The pad
that the step then put in front of u_gate_correlation and u_gate_moved, 190 um from
each, came out at 2.25 ns::

    u_combiner/u_gate_correlation/u_cell   (588.0 695.5) CLK 2.260 gated 132 sinks 3.034..3.150
        clkpad_40                    sg13g2_buf_4   (467.5 761.8)   X 2.251
        clkbuf_3_0_0_clk_dsp_root    sg13g2_buf_16  (1171.7 476.3)  X 1.441

Run 26 made the same kind of move for u_combiner/u_gate_detector, 900 um to the same
buffer, at a cost of 0.38 ns from buffer to gate, so the fault was there before and
run 26's placement happened not to expose it. The balancing step then padded 5,323
sinks toward the 3.150 ns sink, against 613 in run 26, and after the global route's
repair setup was -0.15 ns and hold -0.01 ns (run 26: +0.03 and -0.01 ns).

3 Fix
=====

Commit f01c490 lets a late gate move only to a tree net whose buffer stands within
300 um of it and on its side of the SRAM rows, first up its branch and then to the
nearest such net of its tree, and undoes a move that leaves the gate's flops later
than before. The trials below ran the tree stage to its latest-sink step on each
placement (run 26's placed database, and run 27's, which the next run repeats).

================================  =============  =============  =============  =============
Latest sink at the tree stage     run 26 before  run 26 after   run 27 before  run 27 after
================================  =============  =============  =============  =============
dsp tree (ns)                     2.652          2.590          3.150          2.697
rx tree (ns)                      2.536          2.657          2.542          2.658
================================  =============  =============  =============  =============

On run 27's placement the latest dsp sinks are then u_combiner/gen_noise[0]'s noise
table, whose gate hangs 555 um from its leaf buffer, and one move (u_gate_moved, to a
net 0.016 ns later for its flops) was undone. The rx tree is 0.12 ns later than with
the old step, since its late gates no longer reach the nets near its root, and stays
within the limit. A version that kept the unbounded moves up the branch and relied on
the undo alone gave 2.734 ns on run 27's placement and was not taken.

Nothing of run 27 was signed off, and its routed database was not kept.
