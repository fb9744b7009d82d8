.. ------------------------------------------------------------------
.. run21.rst
.. First whole run with spare groups and derated views, run 21
.. ------------------------------------------------------------------

========================================================================
First whole run with spare groups and derated hand-off views, run 21
========================================================================

Run 21 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of
commit a8a1c09 with an empty build folder, started on 2026-12-23 at 21:40:10 UTC.
Commit a8a1c09 adds the spare groups (specification, section 14.2), the late and
early timing views with the block's derates (integration notes, section 7), the
timing ECO's verdict on unrounded slacks, and the scan trace's count of held spares.
The RTL, the constraints and the synthesized netlist are those of release 1.2.

The flow reached the GDS at 00:12 UTC. Its timing ECO ended with -0.013 ns of hold
on its own extraction (section 3), and the sign-off run, which started after the GDS,
had not ended when the record was written, so run 21 has no verdict. The own clock
report failed on the apb tree's insertion in shift (section 4). Release 1.2
stays the signed-off release.

The placement of run 21 (flow/picture.py on placed.odb) is shown below, with the
cell density in blue, the macros in grey with their pin edges in yellow, the
keep-out in pink and each spare group as a red square.

.. image:: run21_placed.png
   :width: 600

1 Stages
========

The stage times, in seconds, are given below. A local ``.ci/run`` ran beside the
placement and the tree stage::

    synth 118, floorplan 5, macros 9, pins 4, scan 5, grid 5, global 309, stitch 5,
    placed 137, cts 874, route_global 526, routed 1603, eco 652, eco_timing 4800,
    final 18

2 Spare groups
==============

The floorplan reserved 46,593.8 um\ :sup:`2` for a 12 x 10 grid of groups of
388.3 um\ :sup:`2` and made a core of 1942.08 x 1553.58 um at 53.85 % utilization,
against 1913.76 x 1530.90 um in run 20. The placement stage placed 113 groups of 27
cells on a pitch of 161.8 x 155.4 um, with 7 grid points dropped. The floorplan
check on run 21's placed database (``scripts/check_floorplan.tcl``, run on a copy of
it) passed every item::

    113 spare groups; cells by kind: sdfrbpq 226, slgcp 113, mux2 226, nand2 226,
    nor2 226, and2 113, or2 113, xor2 226, xnor2 113, a21oi 113, o21ai 113, inv 226,
    buf 113, dlygate4sd3 113, antennanp 113, tielo 678
    largest distance to a group holding a kind 167.4 um (sdfrbpq at (10 788)), limit 175.0 um
    42 synchronizer bits, largest distance 19.1 um (u_regs/u_rx_ack_sync), limit 20.0 um
    FLOORPLAN PASS

The tree stage found 173 gated clock nets, as in run 20, so no tree reached a spare
gate. Global routing had no overflow, and detailed routing ended with no violation.
On a trial of the same placement the sign-off's ``structure``, ``equiv`` and ``rtl``
checks passed (7 of 7, 6 of 6 and 7 of 7 items) and ``signoff run --early`` passed
its four checks, so the spares need no sign-off exception.

3 Hold at the synchronizer u_regs/u_rx_ack_sync
===============================================

The timing ECO's rounds ended with the slacks below, on its own extraction, printed
at full precision by the new verdict::

    round 1   setup +0.18537 ns   hold -0.05544 ns
    round 2   setup +0.27454 ns   hold -0.01291 ns
    round 3   setup +0.27454 ns   hold -0.01291 ns
    round 4   setup +0.27454 ns   hold -0.01291 ns

The remaining miss is at ``u_regs/u_rx_ack_sync/q``, the second stage of a
synchronizer, on the net from its first stage. The placement stage keeps that net
dont-touch, so that no repair separates the stages. The first stage was fixed one row
above the second stage, on the side of its D pin, 19.14 um from it centre to centre. The
hold repair at global routing left it at -0.044 ns, and the ECO's rounds 2 and 3 at
-0.023 and -0.013 ns, and round 4 changed nothing. In run 20
the two stages were 15.4 um apart and the endpoint had no hold miss. The clock arrivals of the two stages were not read, so it is not known whether the
miss comes from the skew between their leaf nets or from the short path alone. The
candidate fixes are to keep the two stages on one leaf net of the tree, or to let the
ECO pad the first stage's clock.

The ECO's loop ends after its fourth round whatever the slack, so the stage ended
without an error. A negative slack after the last round should stop the stage.

4 Own scripts read before the record
====================================

The own scripts of ``make signoff`` that had ended when the record was written gave
the results below (build/signoff/checks of run 21).

======================  ======================================================
Script                  Result
======================  ======================================================
sim-clkctl, -bad        passed, and the bad case refused
sim-xcheck, -bad        passed, and the bad case refused
clock-report            CLOCK FAIL: 2 rows over the limits
======================  ======================================================

The clock report's rows of run 21 are given below, in ns, at the slow corner on the
nominal extraction as the report reads them.

=====  ======  ======  ========  =========  =====  ======
Mode   Tree    Sinks   Earliest  Insertion  Skew   Result
=====  ======  ======  ========  =========  =====  ======
func   dsp     8,054   2.252     2.556      0.304  ok
func   rx      1,429   1.923     2.334      0.411  ok
func   apb     343     1.729     2.200      0.471  ok
shift  dsp     8,054   2.224     2.528      0.304  ok
shift  rx      1,429   2.260     2.672      0.412  ok
shift  apb     343     2.262     2.732      0.470  FAIL
shift  all     9,826   2.224     2.732      0.508  FAIL
=====  ======  ======  ========  =========  =====  ======

The apb tree's insertion in shift is 2.732 ns against the limit of 2.7 ns (2.632 ns in
run 20). The timing ECO pads the rx and apb trees in shift to bring the span across
the three trees within 0.6 ns, and in run 21 it reached 0.508 ns that way with the apb
tree's latest sinks over the insertion limit. The dsp skew fell from 0.491 to
0.304 ns.

5 Not run
=========

The items below were not run, or were seen and left as they are.

- The sign-off of run 21 and its release sign-off did not end before the record was
  written, so no sign-off figure of run 21 is known, and the own scripts after the
  clock report were not read.
- The hand-off views of run 21 were not read. The derated views and their
  comparison were run on run 20's database (integration notes, section 7.5).
- The moved spare groups stand in front of SRAM pin edges (DR-28). The read paths'
  slack was not compared with run 20's.
