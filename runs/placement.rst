.. ------------------------------------------------------------------
.. placement.rst
.. Floorplan and placement of the real RTL
.. ------------------------------------------------------------------

================
Placement, run 3
================

The first run of the complete RTL, at commit 5a0a685, went from synthesis to
detailed placement in 17 minutes (``make flow-ci``, four threads). The floorplan came
out at 1980.00 x 1583.82 um of core, 53.78 % at floorplan and 60.4 % after
placement, with the macros in the rows of the plan and the two clock controllers
placed by query (dsp north of the middle-row gap under its pin, rx beside ingest,
DR-11). The picture is runs/placed.png.

.. image:: placed.png
   :width: 600

The report lines of the run are::

    Setup, slow corner (WNS ns, TNS ns, failing endpoints)
      dsp_clk            0.161      0.000      0
      rx_clk             5.973      0.000      0
      apb_clk            5.795      0.000      0
      scan_clk          13.904      0.000      0
    Hold, fast corner (WNS ns, TNS ns, failing endpoints)
      dsp_clk           -0.279    -24.243    266
      rx_clk            -0.211     -6.059     40

Before ``repair_timing -setup`` the worst dsp_clk slack was -0.339 ns on 23
endpoints, already inside the 5 % target (-0.43 ns). Every clock now meets setup at
placement. The three thinnest paths are in the RTL and are noted for the next RTL
change: the MBIST hold through the buffer flush into the combiner's ``in_ready``
and back into the buffer's read pointers (+0.161 ns), the CORDIC's normalization
(leading-one search and a 35-bit shift in one cycle, +0.256 ns), and the mapper's
read of the noise registers into a 28-bit add.

Every hold failure is a flop that drives an SRAM data or BIST input directly; they
are left for hold repair after the clock trees. The flow SDC needed one more
exception, a false path from test_mode through the three root muxes, because the
unbuffered clock roots gave a false 37 ns path into the macros' BIST clock pins.

The early sign-off on the placed database, ``signoff run signoff/rlm.toml --early
build/flow/rlm/placed.odb``, gave lock 2/2, sdc 32/32, constrained 26/26 and
exceptions 3/3 in every mode (SIGNOFF PARTIAL, the best verdict of an early run).
``scripts/check_floorplan.tcl`` passes on the placed design and refuses the committed
case with a rotated macro.

Not checked in this run: congestion and global routing, IR drop, and the clock
trees.
