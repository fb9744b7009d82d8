.. ------------------------------------------------------------------
.. run24.rst
.. First layout of the mended RTL, run 24
.. ------------------------------------------------------------------

================================================================================
First layout of the mended RTL, run 24
================================================================================

Run 24 is the first layout of the RTL that mends four defects of release 1.3
(README, RTL freeze; verification plan, sections 3.7 to 3.10). It did not reach the
GDS, so nothing of it is signed off, and release 1.3 stays the signed-off release.

It began as ``make signoff SIGNOFF_FLAGS="-j 8"`` from a clean clone of commit
1b55eee with an empty build folder, started on 2026-12-24 at 17:11:38 UTC. The timing
ECO stopped in its first round at 18:47 UTC. The same clone was then checked out at
the commits that mend the ECO (711674a, then ced4f08), and ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` ran again there. Those commits change no input of
the stages before the timing ECO (RTL, constraints, flow scripts of those stages),
so every stage from synthesis to ``eco`` was kept by its input hash, and only
``eco_timing`` ran again. Commits 96fb827 and later add the bench checks of the four
defects and documents, which are no flow input either.

1 Stages
========

The stage times of the first attempt, in seconds::

    synth 120, floorplan 5, macros 6, pins 3, scan 5, grid 6, global 295, stitch 6,
    placed 131, cts 831, route_global 1622, routed 1552, eco 629

Every stage took two to eight times as long as in run 23 (synth 49, placed 58, cts
327, route_global 200, routed 623), on another machine of the same kind, with bench,
equivalence and CI runs beside it for part of the time. Global routing spent most of
its time in timing repair.

Synthesis gave 68,772 cells with 9,830 flops (run 23: 68,796 and 9,820); the ten
new flops are the request words of the table address (``request_index``,
``request_table``) and the start synchronizer's set flops. After the tree the
worst slacks were setup +0.248 ns and hold +0.018 ns, and after global routing's
repair setup +0.03 ns and hold -0.06 ns. Detailed routing ended with 0 router
violations, as did the antenna ECO.

2 Timing ECO
============

The ECO's extraction before repair gave setup +0.365 ns and hold -0.039 ns. On the
same extraction, with the ECO's late derate, the trees came out of routing later
than in run 23, and in shift the apb tree was 0.45 ns later than the others::

    eco_clock: extracted u_clkctl_dsp/u_mux/u_cell  2.234 to 3.040, skew 0.806
    eco_clock: extracted u_clkctl_rx/u_mux/u_cell   2.409 to 2.857, skew 0.448
    eco_clock: extracted u_clkmux_apb/u_cell        2.830 to 3.651, skew 0.820
    eco_timing: shift u_clkmux_apb/u_cell        2.817 to 3.239, scan_clk input 1.535
    eco_clock: u_clkmux_apb/u_cell gives back clkpad_2152, its latest register was 3.239 ns, ...
    eco_clock: u_clkmux_apb/u_cell gives back clkpad_2145, its latest register was 2.902 ns, ...
    eco_timing: shift u_clkmux_apb/u_cell        2.365 to 2.788 after the pads

The clock edits made 9 buffer copies and moved 8 buffers to their sinks, and all 42
synchronizer bits were on one clock net already. The apb tree gave back four pads
ahead of its mux, where run 23's gave back one.

The first attempt stopped after round 1's repair (171 cells added or changed) with
``invalid command name "NULL"`` in reroute_nets. Each pad given back returns the net
that now reaches the mux, and the next pad given back destroys that net, so the
round was asked to route three nets that no longer existed. Commit 711674a returns
only nets that still exist.

The second attempt routed round 1's 363 nets with 0 router violations and 0 after
its antenna round, and then stopped on its own check of the round's extraction::

    Found 2267 unannotated drivers.
    Found 1 partially unannotated drivers.
    Error: eco_timing.tcl, 212 eco_timing: 1 drivers partly annotated

A driver that is partly annotated has a load that its extracted wires do not reach,
as an open leaves it. Every pin of the written SPEF is on its net's resistor network,
so the open pin is one that extraction left out. The stage deleted its database
before the driver was named, and commit ced4f08 keeps it (eco_timing_failed.odb) with
the list of such drivers.

3 Third attempt
===============

With commit ced4f08 the third attempt stopped at the same point, in 33 minutes, and
named the driver::

    Found 1 partially unannotated drivers.
     spare_r06c06_tielo_2/L_LO
      spare_r06c06_xor2_1/A

The spare group r06c06 ties its inputs through tie cell spare_r06c06_tielo_2 on net
spare_r06c06_tie_2, with nine pins. A walk over the resistor network of that net in
the SPEF, from the tie cell's pin, reaches eight of the nine: spare_r06c06_xor2_1/A is
on a part of the network of its own. The same walk on the extraction of ``eco.odb``,
before the timing ECO touched anything, gives the same result, and both spare cells
are FIRM and unmoved there. The open therefore comes from detailed routing (the
``routed`` stage, or the antenna round of ``eco``), whose reports gave 0 router
violations, and the timing ECO's own check was the first to see it. The ECO's
extraction before repair is not checked for such drivers, which is why the first
attempt went on to round 1.

The ``eco`` stage now ends with such a check (flow/eco.tcl, Opens): it extracts its
saved database, routes each net with a partly annotated driver again on its guides,
and stops when one keeps an open after that. A trial of that section alone on run
24's ``eco.odb``, in a scratch folder, found the one net and cleared it::

    eco: 1 nets with an open: spare_r06c06_tie_2
    eco: 0 router violations after eco_opens_drc
    Found 0 partially unannotated drivers.

The trial took 18 minutes, two extractions and one detailed routing pass of 2 min
36 s among them. The whole flow has not been run with it, and run 24 ends here.

4 Equivalence
=============

``make rtl-equiv`` on run 24's synthesized netlist, against the RTL of commit
1b55eee, proved all 14 kept modules (u_combiner in 297 s, u_regs in 19 s).

5 Not run
=========

The sign-off, the own scripts of ``make signoff`` and the hand-off views were not
run, since no GDS was written.
