.. ------------------------------------------------------------------
.. runs.rst
.. Table of the implementation runs of rlm
.. ------------------------------------------------------------------

================
Hengelo-RLM runs
================

Every run that decided something is listed in the table below, failed ones too.
Timing is at the slow corner (setup) and the fast corner (hold) with 5 % OCV, the
uncertainties of the limits and ideal clocks before the clock tree. WNS and TNS are
those of dsp_clk, the binding clock; a dash means that the stage does not give the
figure. Each run has a short record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1, stand-in design
     - detailed placement
     - -4.913
     - -976
     - -0.268
     - --
     - --
     - 765,243
     - synthesis.rst
   * - 2, real RTL, stock ABC mapping
     - synthesis, stopped after 45 min
     - --
     - --
     - --
     - --
     - --
     - --
     - synthesis.rst
   * - 3, real RTL at commit 5a0a685
     - detailed placement
     - +0.161
     - 0
     - -0.279
     - --
     - --
     - 1,365,966
     - placement.rst
   * - 4, real RTL, clock trees
     - global route, detailed route unfinished
     - -0.784 at global route (+0.110 after the tree)
     - -17.97
     - -0.087
     - 0
     - about 6,500 after three passes
     - --
     - cts_route.rst
