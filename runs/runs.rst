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
figure. Rows that reached sign-off give its figures, with extracted parasitics and
propagated clocks. Each run has a short record in this folder.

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
     - GDS and whole sign-off (SIGNOFF FAIL)
     - -0.041 at sign-off (-0.784 at global route)
     - -0.132
     - -0.185 in shift
     - 0
     - 101,323 markers (M1.b, M1.e), 0 router markers
     - 1,478,100
     - cts_route.rst, signoff_run4.rst
   * - 5, RTL of commit 8961d39, balanced trees
     - detailed route; ECO stage stopped by an edit of its script during the run
     - -0.00 at global route after repair (+0.062 after the tree)
     - 0.00
     - -0.05 at global route
     - 0
     - 0 router markers after 11 passes (40.5 min)
     - --
     - this table
   * - 6, RTL of commit 8961d39, new grid, rows cut at the macros
     - GDS and sign-off without rtl, mutants and coverage (SIGNOFF FAIL)
     - -0.080 at sign-off (+0.01 at global route after repair)
     - -0.201
     - -0.095
     - 0
     - 0 (main rules), 0 router markers
     - 1,480,900
     - run6.rst
   * - 7, timing ECO trial on run 6
     - ECO and GDS; 42 new nets left unrouted, not used
     - slack check passes, not valid without those nets
     - --
     - --
     - --
     - 0 router markers, 1 antenna net
     - --
     - run6.rst, section 7
   * - 8, RTL of commit 8961d39, port buffers, pin registers, ECO stage
     - timing ECO; stopped when the rtl check called for an RTL change
     - +0.40 extracted after detailed routing (-0.03 at global route after repair)
     - 0.00
     - -0.06 extracted after detailed routing
     - 0
     - 0 router markers after the ECO
     - --
     - run8.rst
   * - 9, RTL of commit 6f16884, flow of commit 9f272b5
     - GDS and whole sign-off (SIGNOFF FAIL)
     - -0.138 at sign-off (+0.01 extracted before the timing ECO)
     - -0.394
     - met
     - 0
     - 0 (main rules), 0 router markers
     - 1,499,900
     - run9.rst
   * - 10, clean make signoff at commit 0327d25
     - timing ECO; the machine was stopped at the start of sign-off
     - +0.41 extracted after the ECO (-0.68 after its first round)
     - 0.00
     - +0.02 extracted after the ECO
     - 0
     - 0 router markers after the ECO
     - --
     - run10.rst
   * - 11, ECO stage of commit 9f13cfd on run 10's ECO database
     - timing ECO; the machine was stopped before its final stage
     - +0.41 extracted after the ECO (+0.41 after its first round)
     - 0.00
     - +0.02 extracted after the ECO
     - --
     - 0 router markers after the ECO
     - --
     - run10.rst, section 7.2
   * - 12, make signoff from a clean checkout at commit dbe488b (release 1.0)
     - GDS, whole sign-off (SIGNOFF FAIL on run 9's pending rows; rtl and one SRAM
       pin open), own scripts and views
     - +0.410 at sign-off (+0.41 extracted after the ECO)
     - 0.00
     - +0.023
     - 0
     - 0 (main rules), 0 router markers
     - 1,506,810
     - run12.rst
   * - 13, trial: a buf_2 at each gate-driven SRAM input
     - GDS; sign-off of slack, clocks and electrical only
     - +0.291 at sign-off
     - 0.00
     - +0.022
     - 0
     - 0 router markers
     - --
     - run12.rst, section 6
   * - 14, development run: SRAM input buffers, no mixed tree net, ECO slew buffers,
       on run 12's netlist
     - GDS from the ECO's first round (round 2 faulted in the router); sign-off
       without the RTL checks (SIGNOFF FAIL on one hold endpoint and the goals of the
       bench left out), own scripts
     - +0.279 at sign-off (+0.28 extracted after round 1)
     - 0.00
     - -0.004
     - 0
     - 0 (main rules), 0 router markers
     - 1,500,917
     - run14.rst
   * - Synthesis with the register-name hook, through the clock tree
     - clock tree; sign-off rtl check only (PASS)
     - +0.063 after the tree and its repair
     - --
     - +0.029 after the tree
     - --
     - --
     - --
     - rtl_check.rst
   * - 15, make signoff from a clean checkout at commit e3cf54c
     - GDS and whole sign-off; make signoff printed FAIL, and the machine was lost
       before the sign-off's report was read
     - +0.36 extracted after the ECO's round 2
     - --
     - +0.02 extracted after round 2
     - 0
     - 0 router markers
     - --
     - run16.rst
   * - 16, make signoff from a clean checkout at commit 79493d7
     - GDS and whole sign-off: SIGNOFF PASS (29 passed), 19 of 19 own scripts; the
       target's summary misread the verdict line (corrected in fb36b52)
     - +0.359 at sign-off
     - 0.00
     - +0.022
     - 0
     - 0 (main rules), 0 router markers
     - 1,499,100
     - run16.rst
   * - 17, trial of the clock-gated RTL from a copy of the working tree of
       2026-12-22, through detailed routing
     - routed, no timing ECO; sign-off power check alone: power_mw=34.672; tree
       stage dsp insertion 3.031 ns over the 2.7 ns limit (DR-21)
     - +0.053 after the tree stage's repair
     - --
     - -0.005 after the tree stage's repair
     - 0
     - 0 router markers
     - --
     - power.rst
   * - 18, make signoff from a clean checkout at commit bc66fc0 (clock-gated RTL)
     - GDS and whole sign-off: SIGNOFF FAIL (25 passed; rtl, structure, ir, clocks
       failed), 14 of 19 own scripts; power_mw=29.317
     - +0.145 at sign-off
     - 0.00
     - +0.011
     - 0
     - 0 (main rules), 0 router markers
     - 1,333,023
     - run18.rst
   * - 19, trials of the timing ECO's clock edits on run 18's routed database
     - timing ECO (extracted after its repair rounds)
     - see run19.rst
     - --
     - see run19.rst
     - --
     - see run19.rst
     - --
     - run19.rst
   * - 20, make signoff from a clean checkout at commit 15d8046 (release 1.2)
     - GDS and whole sign-off: SIGNOFF PASS (29 passed), 19 of 19 own scripts;
       release sign-off SIGNOFF PASS (30 passed); power_mw=29.475
     - +0.126 at sign-off
     - 0.00
     - +0.021
     - 0
     - 0 (main rules), 0 router markers
     - 1,338,258
     - run20.rst
   * - 20 beside, make signoff from a clean checkout at commit 90b405a
     - GDS and whole sign-off: SIGNOFF OPEN (28 passed; rtl open), 19 of 19 own
       scripts; layout the same as run 20's
     - +0.126 at sign-off
     - 0.00
     - +0.021
     - 0
     - 0 (main rules), 0 router markers
     - 1,338,258
     - run20.rst, section 5
   * - 21, make signoff from a clean checkout at commit a8a1c09
     - GDS reached; the timing ECO ended with hold -0.013 ns at u_regs/u_rx_ack_sync/q;
       sign-off not ended when recorded
     - +0.275 on the ECO's extraction
     - 0.00
     - -0.013 on the ECO's extraction
     - 0
     - 0 router violations
     - not read
     - run21.rst
   * - 22, make signoff from a clean checkout at commit dbf1678
     - sign-off FAIL (a stale pending row, 8 clock pins over 150 ps typical); 19 of 20
       own scripts (power-sources failed)
     - +0.204
     - 0.00
     - +0.002
     - 0
     - 0 (main rules), 0 router violations
     - 1,380,310
     - run22.rst
   * - 23, make signoff from a clean checkout at commit 6b027c9 (release 1.3)
     - SIGNOFF PASS, 29 passed; 20 of 20 own scripts
     - +0.138
     - 0.00
     - +0.021
     - 0
     - 0 (main rules), 0 router violations
     - 1,373,450
     - run23.rst
   * - 24, make signoff from a clean checkout at commit 1b55eee, the ECO stage again
       at 711674a and ced4f08 in the same clone
     - timing ECO, round 1 (no GDS); stopped first on a destroyed net name, then on
       one partly annotated driver in round 1's extraction
     - +0.365 on the ECO's extraction before repair
     - 0.00
     - -0.039 on the ECO's extraction before repair
     - 0
     - 0 router violations
     - not read
     - run24.rst
   * - 25, make signoff from a clean checkout at commit 1f04554, resumed at the timing
       ECO at fbeeaa8 in the same clone
     - SIGNOFF FAIL: structure, equiv, gatesim, clocks; power and ir not run (three
       port nets unconnected in the netlist); own clock report 2.831 ns against 2.7 ns
     - +0.458 on the ECO's extraction
     - 0.00
     - +0.020 on the ECO's extraction
     - 0
     - 0 router violations
     - 1,400,971
     - run25.rst
   * - 26, make signoff from a clean checkout at commit 3a107b3 (release 1.4)
     - GDS and whole sign-off (SIGNOFF PASS)
     - +0.534
     - 0.00
     - +0.030
     - 0
     - 0 router violations
     - 1,376,397
     - run26.rst
   * - 27, make signoff from a clean checkout at commit af865db (DR-49 RTL)
     - detailed routing, stopped by hand: tree stage's latest dsp sink 3.150 ns
       against 2.7 ns
     - -0.15 after the global route's repair
     - -
     - -0.01 after the global route's repair
     - 0
     - -
     - not read
     - run27.rst
   * - 28, make signoff from a clean checkout at commit f01c490, sign-off on commit
       835e280 (release 1.5)
     - GDS and whole sign-off (SIGNOFF PASS)
     - +0.319
     - 0.00
     - +0.021
     - 0
     - 0 router violations
     - 1,380,138
     - run28.rst
   * - 29, make signoff from a clean checkout at commit ab63601, resumed at commit
       3ba176c after global routing stopped, sign-off on commit 734b56c
     - GDS and whole sign-off: SIGNOFF FAIL (28 passed; clocks failed, 5 clock pins
       at 309.1 ps)
     - +0.508
     - 0.00
     - +0.020
     - 0
     - 0 router violations
     - 1,368,929
     - run29.rst
   * - 30, run 29's layout with the eco_pins stage (commit c7ce84e), sign-off on
       commit 046c1c9
     - GDS and whole sign-off (SIGNOFF PASS), release sign-off SIGNOFF PASS
     - +0.509
     - 0.00
     - +0.020
     - 0
     - 0 router violations
     - 1,368,929
     - run30.rst

RTL freeze
==========

The RTL was frozen at commit 8961d39 (the CORDIC normalization by halving, which
removed run 4's worst path at global route), and runs 5 to 8 are built from it. The
sign-off rtl check on that RTL then failed, because synthesis turned the CORDIC's
angle array into a memory whose register names overlap the RTL's at other stages
(run8.rst, section 6). Commit 6f16884 makes the array packed, with a proof that the
RTL is unchanged in function, and the RTL is frozen there; run 9 is built from it. A
later RTL change needs a reason from a report, a review finding or a failing test.
The functional clock gates after release 1.1 are such a change, with the power
record (power.rst) as the reason.
Commit 15d8046 writes the clock gate wrapper as the kit cell's function, with the
report of the sign-off rtl check on run 18 as the reason (review finding DR-22).
