.. ------------------------------------------------------------------
.. synthesis.rst
.. First syntheses of rlm and the unit sizes
.. ------------------------------------------------------------------

===================
Synthesis, runs 1-3
===================

Run 1 took a stand-in of the design, sized to the plan's area, through every stage
to detailed placement, to build and time the flow before the RTL was complete. Its
timing (dsp_clk WNS -4.913 ns) says nothing of the real design. Two things were
decided on it. Metal5 straps parallel to the Metal1 rails blocked the rails' via
stacks, and pdngen stopped::

    [ERROR PDN-0179] Unable to repair all channels.

so the Metal5 straps were later centred on rails of their own net. The scan stage
showed that the stitching has to remove the tie cells that the RTL puts on scan_so.

Run 2 took the complete RTL through the stock ORFS synthesis. It was stopped after 45
minutes inside ABC. The time went into the generic ABC pass that ``synth -run fine:``
runs before technology mapping, in its ``&fraig -x`` step, on ``rlm_mapper``: on that
module's 6,898-gate netlist the step had not ended after 100 s, while the rest of the
script took 2 s. The fix, in flow/config.mk with its reason, is ``SYNTH_ARGS =
-noabc``, so that each kept module is mapped once, by the area script on the cell
library. ``SYNTH_OPERATIONS_ARGS = -booth`` gives Booth multipliers and Yosys's
default adders; on the same RTL this took the logic cells from 87,184 to 70,576 and
the area down by 12 %.

Run 3, at commit 5a0a685 with LANES = 1, synthesized in 133 s. The unit sizes,
without ABC's 6,397 buffers, are given in the table below (reports/unit_cells.txt).

==============================  ======  =====  ===================
Unit                            Cells   Flops  Area (um2)
==============================  ======  =====  ===================
u_combiner                      28,647  2,845  374,916
u_interp                        17,963  1,993  245,340
u_interf                        9,315   1,364  135,882
u_ingest                        7,908   1,314  124,827
u_mapper                        7,919   979    110,719
u_regs                          2,109   440    36,535
u_xbuf                          1,179   289    21,704
eight SRAM wrappers             2,245   634    44,670
controllers, resets, MBIST      176     45     3,152
Total                           77,461  9,897  1,097,744
==============================  ======  =====  ===================

LANES was set to 1 from a quick yosys count of the same RTL, which gave 59,900 logic
cells at LANES = 1 and 65,700 at LANES = 2; the value nearest to 31,000 is 1. The count
stays far from the plan's 31,000 (DR-10): the combiner's CORDIC, multipliers and
noise registers and the interference estimator's long-term averages are the main
differences. The locked goal on the interpolation cycles assumes LANES = 2 and is
listed in signoff/pending.
