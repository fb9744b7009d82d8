.. ------------------------------------------------------------------
.. run30.rst
.. Clock pin ECO of run 29's layout, run 30
.. ------------------------------------------------------------------

================================================================================
Clock pin ECO of run 29's layout, run 30
================================================================================

Run 30 is run 29's layout with the stage ``eco_pins`` (flow/eco_pins.tcl) after the
timing ECO, which moves two register clock pins off the start_clk leaf whose five
sinks failed the sign-off's clock-pin slew in run 29 (``runs/run29.rst``, section
4). It is ``make flow-gds`` and then ``make signoff SIGNOFF_FLAGS="-j 7"`` in a clean
clone of commit c7ce84e, started on 2026-12-25 at 20:03 UTC, whose build folder was a
copy of run 29's. The inputs of every stage from synthesis to the timing ECO were
those of run 29, so their databases were kept, and the flow ran ``eco_pins``,
``final`` and ``gds``. At 20:32 UTC, during the sign-off, the clone was moved to
commit 046c1c9, which commits run 29's recorded figures as ``runs/signoff.csv`` and
changes nothing else. The release sign-off, ``signoff run signoff/rlm.toml --release
-j 7 --out build/signoff/release``, ran beside it on the same database from 20:33
UTC.

The sign-off of ``make signoff`` ended at 21:12 UTC in::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=69322
    die_area_um2=3.108e+06 core_area_um2=3.032e+06 cell_area_um2=1.3689e+06
    wire_length_um=3.8718e+06 power_mw=29.194 period_ns=8.695 setup_slack_ns=0.5086
    hold_slack_ns=0.020061 timed_endpoints=66638 exceptions=34 excepted_endpoints=9866
    max_delays_ns=89.971

Its record check, which ran because ``runs/signoff.csv`` was in place, passed every
figure against run 29's. All 20 own scripts of ``make signoff`` passed, each bad input refused, and make
ended at 21:36 UTC. The hand-off views' comparison gave 4,684 figures, 0.000 ns of
optimism and +0.024 ns of pessimism at most (``COMPARE PASS``). The release sign-off ended in::

    SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608 synth_cells=69322
    die_area_um2=3.108e+06 core_area_um2=3.032e+06 cell_area_um2=1.3689e+06
    wire_length_um=3.8718e+06 power_mw=29.194 period_ns=8.695 setup_slack_ns=0.5086
    hold_slack_ns=0.020061 timed_endpoints=66638 exceptions=34 excepted_endpoints=9866
    max_delays_ns=89.971

It started at 20:33 UTC and ended at 21:24 UTC. Its record check passed 17 of 17
items, and its rtl check 7 of 7 items in 3,103 s.

The layout of run 30 (flow/gds_picture.py, Metal2 red, Metal3 green, Metal4 blue,
Metal5 yellow) is shown below. It differs from run 29's in two clock nets.

.. image:: run30.png
   :width: 600

1 Stage
=======

The stage moved the two pins and routed the two changed nets again, from a full
global route whose other nets kept their guides. It took 757 s, most of it in
detailed routing, which ended with no marker, and the extraction found no open::

    eco_pins: u_regs/u_dsp_agent/btbl_wdata\[13\]$_DFF_P_/CLK from
        clknet_3_3__leaf_u_regs\/u_dsp_agent\/start_clk_eco to
        clknet_3_1__leaf_u_regs\/u_dsp_agent\/start_clk_eco
    eco_pins: u_regs/u_dsp_agent/btbl_addr\[5\]$_DFF_P_/CLK from ... to ...
    eco: 0 router violations after eco_pins_drc
    eco_pins: 2 nets routed again, 0 router violations, no open

The first try of the stage stopped at once on the pin list: a bare Tcl list element
loses the backslashes of the database's names, so no instance was found. Commit
c7ce84e puts each name in braces.

2 Sign-off
==========

The clocks check passed every item. Its figures and the others that the two nets
could move are given in the table below against run 29. The clock report and the
arrivals of the clocks check gave run 29's figures to the last digit printed.

=========================================  ===================  ===================
Figure                                     run 29               run 30
=========================================  ===================  ===================
Worst clock-pin slew, typical (ps)         309.1 (5 over)       108.31 (none over)
Setup, worst (ns)                          +0.508               +0.509
Hold, worst (ns)                           +0.0200              +0.0201
Power on the workload (mW)                 29.195               29.194
Wire length (um)                           3,873,300            3,871,800
Static IR drop, VDD and VSS (%)            0.0313, 0.0294       0.0313, 0.0294
dsp insertion, skew (ns)                   2.477, 0.468         2.477, 0.468
=========================================  ===================  ===================

The worst clock pin is now u_interp/coef_addr[0]. The worst setup path runs from
ind_ready to the gate of u_mapper/u_gate_output_head, and the worst hold is at the
fast corner, u_combiner/theta_next[22] to the scan input of u_interp/remainder[5],
as in run 29. The rtl check passed 7 of 7 items, with 1,958 of 30,887 compare points
resting on 20,000 random cycles (run 28: 525 of 30,908). It noted 1,357 outputs
behind ``[[retimed]]`` registers that never changed in those cycles, starting at
ind_data[24]; the rise from run 28 was not traced. The mutant check caught 26 of 30
and 20 of 20 with the four survivors of run 28, and the bench's twelve runs took
46 s inside the sign-off, over the 40 s that the check asks for.

3 Notes
=======

The stage is written for this layout and stops when its pins are not where the list
says, so a change that moves the clock trees needs its list read again. The timing
ECO still moves a buffer whose input net is full to the centre of its sinks without
judging the slew after the move (DR-58). The release sign-off and the sign-off of
``make signoff`` ran side by side on one database, each with its own output folder.
The kit's extra DRC rules and the density rules were not run.
